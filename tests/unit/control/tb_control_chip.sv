`timescale 1ns / 1ps

module tb_control_chip;

    logic [54:0] inputs;
    logic        core_clk;
    logic        rst_n;
    logic        fail_clk;
    logic [31:0] fail_data;
    logic [8:0]  fail_row;
    logic [3:0]  fail_col;
    logic        fail_valid;
    logic        fail_end;
    logic        spi_cs_n;
    logic        spi_sclk;
    logic        spi_mosi;
    logic        test_mode;
    logic        scan_en;
    logic        bist_mode;
    logic        spi_miso;
    logic        res_clk;
    logic [7:0]  res_data;
    logic        res_valid;
    logic        bist_done;
    logic        bist_fail;

    assign {core_clk, rst_n, fail_clk, fail_data, fail_row, fail_col, fail_valid, fail_end,
            spi_cs_n, spi_sclk, spi_mosi, test_mode, bist_mode} = inputs;
    assign scan_en = 1'b0;

    ra_chip u_dut (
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

    int errors;
    int case_errors;

    task automatic fail(input string text);
        errors++;
        case_errors++;
        $display("  error: %s", text);
    endtask

    task automatic end_case(input string name);
        if (case_errors == 0) begin
            $display("PASS %s", name);
        end else begin
            $display("FAIL %s", name);
        end
        case_errors = 0;
    endtask

    logic [12:0] outputs;
    logic [12:0] expected;

    initial begin
        errors = 0;
        case_errors = 0;

        // Every input pad reaches its own core pin
        for (int i = 0; i < 55; i++) begin
            inputs = 55'd1 << i;
            #1.0;
            if (u_dut.u_core.seen[55:1] !== inputs) begin
                fail($sformatf("input bit %0d reaches the core as 0x%014h", i, u_dut.u_core.seen[55:1]));
            end
            inputs = ~(55'd1 << i);
            #1.0;
            if (u_dut.u_core.seen[55:1] !== inputs) begin
                fail($sformatf("inverted input bit %0d reaches the core as 0x%014h", i, u_dut.u_core.seen[55:1]));
            end
        end
        end_case("input_pads");

        // Every core output reaches its pad, res_data through the test muxes
        for (int mode = 0; mode < 2; mode++) begin
            for (int i = 0; i < 13; i++) begin
                for (int polarity = 0; polarity < 2; polarity++) begin
                    inputs = 55'd0;
                    inputs[1] = 1'(mode);
                    u_dut.u_core.drive = polarity == 0 ? 13'd1 << i : ~(13'd1 << i);
                    #1.0;
                    outputs = {spi_miso, res_clk, res_data, res_valid, bist_done, bist_fail};
                    expected = u_dut.u_core.drive;
                    if (mode == 1) begin
                        expected[10:3] = 8'd0;
                    end
                    if (outputs !== expected) begin
                        fail($sformatf("test_mode %0d: pads 0x%04h for core outputs 0x%04h", mode, outputs, u_dut.u_core.drive));
                    end
                end
            end
        end
        end_case("output_pads_and_test_muxes");

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
