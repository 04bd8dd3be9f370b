`timescale 1ns / 1ps

module tb_control_reset;

    localparam real CORE_HALF = 4.1665;

    logic core_clk = 1'b0;
    logic fail_clk = 1'b0;
    logic spi_sclk = 1'b0;
    logic rst_n = 1'b0;
    logic spi_cs_n = 1'b1;
    logic test_mode = 1'b0;
    logic bist_mode = 1'b0;
    logic soft_reset = 1'b0;

    always #(CORE_HALF) core_clk = ~core_clk;
    always #10.0 fail_clk = ~fail_clk;

    logic fail_domain_clk;
    logic spi_domain_clk;
    logic soft_clear;
    logic core_hard_rst_n;
    logic fail_rst_n;
    logic spi_rst_n;
    logic bist_mode_sync;
    logic res_clk;
    logic res_phase;

    ra_clock_reset u_dut (
        .core_clk        (core_clk),
        .fail_clk        (fail_clk),
        .spi_sclk        (spi_sclk),
        .rst_n           (rst_n),
        .spi_cs_n        (spi_cs_n),
        .test_mode       (test_mode),
        .bist_mode       (bist_mode),
        .soft_reset      (soft_reset),
        .soft_clear      (soft_clear),
        .fail_domain_clk (fail_domain_clk),
        .spi_domain_clk  (spi_domain_clk),
        .core_hard_rst_n (core_hard_rst_n),
        .fail_rst_n      (fail_rst_n),
        .spi_rst_n       (spi_rst_n),
        .bist_mode_sync  (bist_mode_sync),
        .res_clk         (res_clk),
        .res_phase       (res_phase)
    );

    // CHECK BOOKKEEPING
    int errors;
    int case_errors;

    task automatic fail(input string text);
        errors++;
        case_errors++;
        $display("  error at %0.1f ns: %s", $realtime, text);
    endtask

    task automatic begin_case();
        case_errors = 0;
    endtask

    task automatic end_case(input string name);
        if (case_errors == 0) begin
            $display("PASS %s", name);
        end else begin
            $display("FAIL %s", name);
        end
    endtask

    // RESULT CLOCK MONITOR
    // At every core edge res_clk must rise exactly when res_phase was high in
    // the cycle before, and it must be low whenever the hard reset is active.
    logic res_phase_before;
    logic res_clk_before;
    logic running_before = 1'b0;

    always @(posedge core_clk) begin
        res_phase_before <= res_phase;
        res_clk_before   <= res_clk;
        running_before   <= core_hard_rst_n & ~test_mode;
    end

    always @(negedge core_clk) begin
        if (running_before && core_hard_rst_n && !test_mode) begin
            if (res_clk !== ~res_clk_before) begin
                fail("res_clk did not toggle");
            end
            if ((res_clk & ~res_clk_before) !== res_phase_before) begin
                fail("res_phase does not mark the rising res_clk edge");
            end
        end
        if (!core_hard_rst_n && res_clk !== 1'b0) begin
            fail("res_clk high in reset");
        end
    end

    // SCENARIOS
    int count;

    initial begin
        errors = 0;

        // Reset release at random phases of both clocks
        begin_case();
        for (int n = 0; n < 20; n++) begin
            #($urandom_range(0, 20000) / 1000.0);
            rst_n = 1'b0;
            #0.1;
            if (core_hard_rst_n !== 1'b0 || fail_rst_n !== 1'b0 || spi_rst_n !== 1'b0) begin
                fail("reset not asserted at once");
            end
            if (soft_clear !== 1'b0) fail("soft_clear high in reset");
            #100.0;
            if (res_clk !== 1'b0) fail("res_clk high in reset");
            rst_n = 1'b1;
            count = 0;
            while (core_hard_rst_n !== 1'b1) begin
                @(posedge core_clk);
                #0.1;
                count++;
            end
            if (count != 2) fail($sformatf("core_hard_rst_n released after %0d core edges", count));
            if (soft_clear !== 1'b0) fail("soft_clear high after the release");
            count = 0;
            while (res_clk !== 1'b1) begin
                @(posedge core_clk);
                #0.1;
                count++;
            end
            if (count > 2) fail($sformatf("res_clk rose %0d core cycles after release", count));
        end
        end_case("reset_release");

        // Fail domain: released on the second fail_clk edge, so the third edge
        // is the first that registers a beat
        begin_case();
        for (int n = 0; n < 10; n++) begin
            rst_n = 1'b0;
            #(100.0 + $urandom_range(0, 20000) / 1000.0);
            rst_n = 1'b1;
            count = 0;
            while (fail_rst_n !== 1'b1) begin
                @(posedge fail_clk);
                #0.1;
                count++;
            end
            if (count != 2) fail($sformatf("fail_rst_n released after %0d fail_clk edges", count));
        end
        end_case("fail_reset_release");

        // Soft reset: soft_clear for 4 cycles from the next res_phase cycle
        // after the request, and no other reset
        begin_case();
        for (int n = 0; n < 6; n++) begin
            int delay;
            repeat (5 + n) @(posedge core_clk);
            #1.0;
            soft_reset = 1'b1;
            delay = res_phase ? 2 : 1;
            @(posedge core_clk);
            #1.0;
            soft_reset = 1'b0;
            count = 0;
            while (soft_clear === 1'b0) begin
                @(posedge core_clk);
                #0.1;
                count++;
                if (count > 4) break;
            end
            if (count + 1 != delay) fail($sformatf("soft_clear rose %0d cycles after the request, expected %0d", count + 1, delay));
            if (res_phase !== 1'b1) fail("soft_clear began in a cycle with res_phase low");
            count = 0;
            while (soft_clear === 1'b1) begin
                @(posedge core_clk);
                #0.1;
                count++;
                if (core_hard_rst_n !== 1'b1 || fail_rst_n !== 1'b1) fail("soft reset reached another reset");
                if (count > 8) break;
            end
            if (count != 4) fail($sformatf("soft_clear high for %0d cycles", count));
        end
        end_case("soft_reset");

        // SPI domain: released by the fall of spi_cs_n, and only after rst_n
        begin_case();
        #3.0;
        if (spi_rst_n !== 1'b0) fail("spi_rst_n high with spi_cs_n high");
        spi_cs_n = 1'b0;
        #1.0;
        if (spi_rst_n !== 1'b1) fail("spi_rst_n low in a frame");
        spi_cs_n = 1'b1;
        #1.0;
        if (spi_rst_n !== 1'b0) fail("spi_rst_n high after the frame");
        #50.0;
        rst_n = 1'b0;
        #60.0;
        spi_cs_n = 1'b0;
        #60.0;
        rst_n = 1'b1;
        #100.0;
        if (spi_rst_n !== 1'b0) fail("a frame begun in reset left reset");
        spi_cs_n = 1'b1;
        #50.0;
        spi_cs_n = 1'b0;
        #1.0;
        if (spi_rst_n !== 1'b1) fail("the next frame stayed in reset");
        rst_n = 1'b0;
        #1.0;
        if (spi_rst_n !== 1'b0) fail("rst_n did not reset the frame");
        rst_n = 1'b1;
        #1.0;
        if (spi_rst_n !== 1'b0) fail("a frame cut by rst_n resumed");
        spi_cs_n = 1'b1;
        #50.0;
        end_case("spi_reset");

        // bist_mode through its synchronizer
        begin_case();
        @(posedge core_clk);
        #1.0;
        bist_mode = 1'b1;
        @(posedge core_clk);
        #0.1;
        if (bist_mode_sync !== 1'b0) fail("bist_mode_sync too early");
        @(posedge core_clk);
        #0.1;
        if (bist_mode_sync !== 1'b1) fail("bist_mode_sync not after two edges");
        bist_mode = 1'b0;
        repeat (2) @(posedge core_clk);
        #0.1;
        if (bist_mode_sync !== 1'b0) fail("bist_mode_sync did not fall");
        end_case("bist_mode_sync");

        // Test mode: every reset follows rst_n and both domains run on core_clk
        begin_case();
        test_mode = 1'b1;
        spi_cs_n = 1'b1;
        #1.0;
        for (int n = 0; n < 40; n++) begin
            #($urandom_range(100, 3000) / 1000.0);
            if (fail_domain_clk !== core_clk || spi_domain_clk !== core_clk) fail("test clock mux");
        end
        if (core_hard_rst_n !== 1'b1 || fail_rst_n !== 1'b1 || spi_rst_n !== 1'b1) begin
            fail("a reset is low in test mode with rst_n high and spi_cs_n high");
        end
        @(posedge core_clk);
        #1.0;
        soft_reset = 1'b1;
        @(posedge core_clk);
        #1.0;
        soft_reset = 1'b0;
        repeat (8) begin
            @(posedge core_clk);
            #0.1;
            if (soft_clear !== 1'b0) fail("soft reset not blocked in test mode");
        end
        rst_n = 1'b0;
        #0.5;
        if (core_hard_rst_n !== 1'b0 || fail_rst_n !== 1'b0 || spi_rst_n !== 1'b0) begin
            fail("test-mode resets do not follow rst_n low");
        end
        #20.0;
        rst_n = 1'b1;
        #0.5;
        if (core_hard_rst_n !== 1'b1 || fail_rst_n !== 1'b1 || spi_rst_n !== 1'b1) begin
            fail("test-mode resets do not follow rst_n high");
        end
        test_mode = 1'b0;
        fail_clk = 1'b0;
        #40.0;
        spi_sclk = 1'b1;
        #0.5;
        if (spi_domain_clk !== 1'b1 || fail_domain_clk !== fail_clk) fail("functional clocks after test mode");
        spi_sclk = 1'b0;
        end_case("test_mode");

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #1ms;
        $display("FAIL watchdog");
        $finish;
    end

endmodule
