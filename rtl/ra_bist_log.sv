// Failure log of the memory BIST behind BISTLOG and BISTCNT.
module ra_bist_log (
    input  logic        clk,
    input  logic        rst_n,              // core_hard_rst_n
    input  logic        bist_enable,
    input  logic        bist_check,
    input  logic [11:0] mismatch_seen,
    input  logic [7:0]  register_address,
    output logic [31:0] log_read_data       // only bits 31, 24:16 and 11:0 can be set
);

    localparam logic [7:0] ADDRESS_BISTLOG = 8'h44;
    localparam logic [7:0] ADDRESS_BISTCNT = 8'h48;

    // RUN START
    logic enable_last;
    logic run_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_last <= 1'b0;
        end else begin
            enable_last <= bist_enable;
        end
    end

    assign run_start = bist_enable & ~enable_last;

    // READ POSITION
    // The element and address of a read are counted from the reads compared
    // so far rather than piped from bist_address, because the March order
    // fixes them and a counter needs 14 flops where the pipeline needs 48.
    // mismatch_seen shows a read two cycles after its bist_check.
    logic [1:0]  check_delay;
    logic [11:0] read_index;
    logic [2:0]  read_element;
    logic [8:0]  read_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_delay <= 2'd0;
            read_index  <= 12'd0;
        end else begin
            check_delay <= {check_delay[0], bist_check};
            if (run_start) begin
                read_index <= 12'd0;
            end else if (check_delay[1]) begin
                read_index <= read_index + 12'd1;
            end
        end
    end

    // elements 1 and 2 count up, 3 to 5 down
    assign read_element = read_index[11:9] + 3'd1;
    assign read_address = read_index[11:9] >= 3'd2 ? ~read_index[8:0] : read_index[8:0];

    // FIRST FAILING READ AND COUNT
    // A run has 2,560 reads, so 12 bits hold any count and BISTCNT never
    // reaches its saturation value.
    logic        read_failed;
    logic [3:0]  lowest_macro;
    logic        logged;
    logic [3:0]  log_macro;
    logic [2:0]  log_element;
    logic [8:0]  log_address;
    logic [11:0] fail_count;

    assign read_failed = mismatch_seen != 12'd0;

    always_comb begin
        lowest_macro = 4'd0;
        for (int macro = 11; macro >= 0; macro--) begin
            if (mismatch_seen[macro]) begin
                lowest_macro = 4'(macro);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            logged      <= 1'b0;
            log_macro   <= 4'd0;
            log_element <= 3'd0;
            log_address <= 9'd0;
            fail_count  <= 12'd0;
        end else if (run_start) begin
            logged     <= 1'b0;
            fail_count <= 12'd0;
        end else if (read_failed) begin
            fail_count <= fail_count + 12'd1;
            if (!logged) begin
                logged      <= 1'b1;
                log_macro   <= lowest_macro;
                log_element <= read_element;
                log_address <= read_address;
            end
        end
    end

    // READ DATA
    // A run start clears only logged and the count. The other fields read as
    // zero until logged is set again, so they need no clear.
    always_comb begin
        case (register_address)
            ADDRESS_BISTLOG: log_read_data = logged ? {1'b1, 6'd0, log_address, 5'd0, log_element, 4'd0, log_macro} : 32'd0;
            ADDRESS_BISTCNT: log_read_data = {20'd0, fail_count};
            default:         log_read_data = 32'd0;
        endcase
    end

endmodule
