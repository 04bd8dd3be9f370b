// Domain resets, test clock multiplexers and the result clock divider.
module ra_clock_reset (
    input  logic core_clk,
    input  logic fail_clk,
    input  logic spi_sclk,
    input  logic rst_n,
    input  logic spi_cs_n,
    input  logic test_mode,
    input  logic bist_mode,
    input  logic soft_reset,        // one-cycle request from ra_regs
    output logic soft_clear,
    output logic soft_clear_next,
    output logic fail_domain_clk,
    output logic spi_domain_clk,
    output logic core_hard_rst_n,
    output logic fail_rst_n,
    output logic spi_rst_n,
    output logic bist_mode_sync,
    output logic res_clk,
    output logic res_phase
);

    // TEST CLOCK MULTIPLEXERS
    ra_clock_mux u_fail_clock_mux (
        .functional_clk (fail_clk),
        .test_clk       (core_clk),
        .test_mode      (test_mode),
        .clk            (fail_domain_clk)
    );

    ra_clock_mux u_spi_clock_mux (
        .functional_clk (spi_sclk),
        .test_clk       (core_clk),
        .test_mode      (test_mode),
        .clk            (spi_domain_clk)
    );

    // CORE HARD RESET
    logic core_hard_sync_n;

    ra_sync u_core_hard_sync (
        .clk      (core_clk),
        .rst_n    (rst_n),
        .data_in  (1'b1),
        .data_out (core_hard_sync_n)
    );

    assign core_hard_rst_n = test_mode ? rst_n : core_hard_sync_n;

    // SOFT RESET
    // The core takes the soft reset as a synchronous clear, held for 4 cycles
    // from a cycle in which res_phase is high. It so acts at one core edge, a
    // rising res_clk edge, and the result bus changes there like any byte.
    // soft_clear_next is the clear of the next cycle, which each unit
    // registers for itself, so that no one flop drives every core register.
    logic       soft_pending;
    logic [1:0] clear_count;
    logic       clear_active;
    logic       clear_start;
    logic       clear_next;

    assign clear_start = (soft_reset || soft_pending) && !res_phase;
    assign clear_next  = clear_start || (clear_active && clear_count != 2'd0);

    always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
        if (!core_hard_rst_n) begin
            soft_pending <= 1'b0;
            clear_active <= 1'b0;
            clear_count  <= 2'd0;
        end else begin
            soft_pending <= !clear_start && (soft_pending || soft_reset);
            clear_active <= clear_next;
            if (clear_start) begin
                clear_count <= 2'd3;
            end else if (clear_count != 2'd0) begin
                clear_count <= clear_count - 2'd1;
            end
        end
    end

    assign soft_clear      = clear_active & ~test_mode;
    assign soft_clear_next = clear_next & ~test_mode;

    // FAIL DOMAIN
    logic fail_sync_n;

    ra_sync u_fail_sync (
        .clk      (fail_domain_clk),
        .rst_n    (rst_n),
        .data_in  (1'b1),
        .data_out (fail_sync_n)
    );

    assign fail_rst_n = test_mode ? rst_n : fail_sync_n;

    // SPI DOMAIN
    // spi_sclk stops between frames, so the domain is released by the fall of
    // spi_cs_n itself. It stays in reset until the core has seen spi_cs_n high
    // after rst_n, so a frame that began in reset is ignored to its end.
    logic spi_cs_sync_n;
    logic spi_idle_seen;

    ra_sync u_spi_select_sync (
        .clk      (core_clk),
        .rst_n    (core_hard_rst_n),
        .data_in  (spi_cs_n),
        .data_out (spi_cs_sync_n)
    );

    always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
        if (!core_hard_rst_n) begin
            spi_idle_seen <= 1'b0;
        end else if (spi_cs_sync_n) begin
            spi_idle_seen <= 1'b1;
        end
    end

    assign spi_rst_n = test_mode ? rst_n : (spi_idle_seen & ~spi_cs_n);

    // BIST MODE
    ra_sync u_bist_sync (
        .clk      (core_clk),
        .rst_n    (core_hard_rst_n),
        .data_in  (bist_mode),
        .data_out (bist_mode_sync)
    );

    // RESULT CLOCK
    // res_clk and res_phase are separate flops so the pad driver carries no
    // other load. res_phase is high in the cycle before each rising res_clk.
    always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
        if (!core_hard_rst_n) begin
            res_clk   <= 1'b0;
            res_phase <= 1'b1;
        end else begin
            res_clk   <= ~res_clk;
            res_phase <= ~res_phase;
        end
    end

endmodule
