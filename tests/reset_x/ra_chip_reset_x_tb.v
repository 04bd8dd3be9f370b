`timescale 1ns / 1ps

module ra_chip_reset_x_tb;

    localparam real    CORE_HIGH     = 4.167;
    localparam real    CORE_LOW      = 4.166;
    localparam real    FAIL_HALF     = 10.0;
    localparam real    RESET_LENGTH  = 100.0;
    localparam integer SETTLE_CYCLES = 4;     // res_clk and the CLEAR start within 4 core cycles
    localparam integer WATCH_CYCLES  = 1000;
    localparam integer OUTPUTS       = 13;

    reg core_clk  = 1'b0;
    reg fail_clk  = 1'b0;
    reg rst_n     = 1'b0;
    reg spi_cs_n  = 1'b1;
    reg spi_sclk  = 1'b0;
    reg spi_mosi  = 1'b0;
    reg test_mode = 1'b0;
    reg scan_en   = 1'b0;
    reg bist_mode = 1'b0;

    reg [31:0] fail_data  = 32'd0;
    reg [8:0]  fail_row   = 9'd0;
    reg [3:0]  fail_col   = 4'd0;
    reg        fail_valid = 1'b0;
    reg        fail_end   = 1'b0;

    wire       spi_miso;
    wire       res_clk;
    wire [7:0] res_data;
    wire       res_valid;
    wire       bist_done;
    wire       bist_fail;

    ra_chip dut (
        .core_clk   (core_clk),
        .rst_n      (rst_n),
        .fail_clk   (fail_clk),
        .fail_data  (fail_data),
        .fail_row   (fail_row),
        .fail_col   (fail_col),
        .fail_valid (fail_valid),
        .fail_end   (fail_end),
        .spi_cs_n   (spi_cs_n),
        .spi_sclk   (spi_sclk),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .res_clk    (res_clk),
        .res_data   (res_data),
        .res_valid  (res_valid),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .bist_mode  (bist_mode),
        .bist_done  (bist_done),
        .bist_fail  (bist_fail)
    );

    // CLOCKS
    always begin
        #CORE_LOW core_clk = 1'b1;
        #CORE_HIGH core_clk = 1'b0;
    end

    always #FAIL_HALF fail_clk = ~fail_clk;

    // OUTPUTS UNDER WATCH
    wire [OUTPUTS-1:0] watched = {res_clk, res_valid, bist_done, bist_fail, spi_miso, res_data};

    function string output_name(input integer index);
        case (index)
            12: output_name = "res_clk";
            11: output_name = "res_valid";
            10: output_name = "bist_done";
            9: output_name = "bist_fail";
            8: output_name = "spi_miso";
            default: output_name = $sformatf("res_data[%0d]", index);
        endcase
    endfunction

    // RESULTS
    integer passed = 0;
    integer failed = 0;

    task report(input string name, input ok, input string detail);
        begin
            if (ok) begin
                $display("PASS %0s: %0s", name, detail);
                passed = passed + 1;
            end else begin
                $display("FAIL %0s: %0s", name, detail);
                failed = failed + 1;
            end
        end
    endtask

    // A known but stuck res_clk would also pass the X checks, so its edges are counted.
    integer result_clock_rises = 0;
    reg     watching = 1'b0;

    always @(posedge res_clk) begin
        if (watching) begin
            result_clock_rises = result_clock_rises + 1;
        end
    end

    // RESET AND WATCH
    integer    index;
    integer    cycle;
    integer    unknown_cycles [0:OUTPUTS-1];
    real       first_unknown [0:OUTPUTS-1];
    reg        known;
    reg        settled_known;

    initial begin
        for (index = 0; index < OUTPUTS; index = index + 1) begin
            unknown_cycles[index] = 0;
            first_unknown[index] = -1.0;
        end

        #(RESET_LENGTH - 1.0);
        report("res_clk_low_in_reset", res_clk === 1'b0,
               $sformatf("res_clk is %b 1 ns before rst_n rises", res_clk));
        #1.0 rst_n = 1'b1;

        repeat (SETTLE_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        for (index = 0; index < OUTPUTS; index = index + 1) begin
            settled_known = watched[index] !== 1'bx && watched[index] !== 1'bz;
            report({output_name(index), " after reset"}, settled_known,
                   $sformatf("%b at %0.3f ns, %0d core cycles after rst_n rose",
                             watched[index], $realtime, SETTLE_CYCLES));
        end

        watching = 1'b1;
        for (cycle = 0; cycle < WATCH_CYCLES; cycle = cycle + 1) begin
            @(negedge core_clk);
            for (index = 0; index < OUTPUTS; index = index + 1) begin
                known = watched[index] !== 1'bx && watched[index] !== 1'bz;
                if (!known) begin
                    unknown_cycles[index] = unknown_cycles[index] + 1;
                    if (first_unknown[index] < 0.0) begin
                        first_unknown[index] = $realtime;
                    end
                end
            end
        end
        watching = 1'b0;

        for (index = 0; index < OUTPUTS; index = index + 1) begin
            if (unknown_cycles[index] == 0) begin
                report({output_name(index), " stays known"}, 1'b1,
                       $sformatf("known in all %0d core cycles", WATCH_CYCLES));
            end else begin
                report({output_name(index), " stays known"}, 1'b0,
                       $sformatf("unknown in %0d of %0d core cycles, first at %0.3f ns",
                                 unknown_cycles[index], WATCH_CYCLES, first_unknown[index]));
            end
        end
        report("res_clk_running", result_clock_rises == WATCH_CYCLES / 2,
               $sformatf("%0d rising edges in %0d core cycles", result_clock_rises, WATCH_CYCLES));

        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
    end

endmodule
