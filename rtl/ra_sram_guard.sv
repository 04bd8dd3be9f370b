// Test-mode gating and BIST hand-over checks shared by the SRAM wrappers.
module ra_sram_guard (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    input  logic memory_enable,
    input  logic bist_enable,
    input  logic bist_memory_enable,
    output logic macro_memory_enable,
    output logic macro_bist_enable,
    output logic macro_bist_memory_enable
);

    // Shifted data must never write a macro
    assign macro_memory_enable      = memory_enable & ~test_mode;
    assign macro_bist_enable        = bist_enable & ~test_mode;
    assign macro_bist_memory_enable = bist_memory_enable & ~test_mode;

    // BIST HAND-OVER
    // The datasheet wants A_MEN low from one cycle before A_BIST_EN changes
    // to one cycle after it.
    logic bist_enable_last;
    logic memory_enable_last;
    logic bist_changed_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enable_last   <= 1'b0;
            memory_enable_last <= 1'b0;
            bist_changed_last  <= 1'b0;
        end else begin
            bist_enable_last   <= macro_bist_enable;
            memory_enable_last <= macro_memory_enable;
            bist_changed_last  <= macro_bist_enable != bist_enable_last;
            if (!test_mode && macro_bist_enable != bist_enable_last) begin
                assert (!macro_memory_enable && !memory_enable_last);
            end
            if (!test_mode && bist_changed_last) begin
                assert (!macro_memory_enable);
            end
        end
    end

endmodule
