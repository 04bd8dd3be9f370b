`timescale 1ns / 1ps

module tb_control_result;

    localparam real CORE_HALF = 4.1665;

    logic core_clk = 1'b0;
    logic fail_clk = 1'b0;
    logic rst_n = 1'b0;
    logic soft_reset = 1'b0;

    always #(CORE_HALF) core_clk = ~core_clk;
    always #10.0 fail_clk = ~fail_clk;

    logic         fail_domain_clk;
    logic         spi_domain_clk;
    logic         soft_clear;
    logic         core_hard_rst_n;
    logic         fail_rst_n;
    logic         spi_rst_n;
    logic         bist_mode_sync;
    logic         res_clk;
    logic         res_phase;
    logic         line_write = 1'b0;
    logic [3:0]   line_index = 4'd0;
    logic [9:0]   line_value = 10'd0;
    logic         start = 1'b0;
    logic [7:0]   region = 8'd0;
    logic [2:0]   outcome = 3'd0;
    logic         dropped = 1'b0;
    logic [4:0]   line_count = 5'd0;
    logic         sent;
    logic         done;
    logic [159:0] lines;
    logic [7:0]   res_data;
    logic         res_valid;

    ra_clock_reset u_clock_reset (
        .core_clk        (core_clk),
        .fail_clk        (fail_clk),
        .spi_sclk        (1'b0),
        .rst_n           (rst_n),
        .spi_cs_n        (1'b1),
        .test_mode       (1'b0),
        .bist_mode       (1'b0),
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

    ra_result u_dut (
        .clk        (core_clk),
        .rst_n      (core_hard_rst_n),
        .soft_clear (soft_clear),
        .res_phase  (res_phase),
        .line_write (line_write),
        .line_index (line_index),
        .line_value (line_value),
        .start      (start),
        .region     (region),
        .outcome    (outcome),
        .dropped    (dropped),
        .line_count (line_count),
        .sent       (sent),
        .done       (done),
        .lines      (lines),
        .res_data   (res_data),
        .res_valid  (res_valid)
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

    // TESTER
    // The tester samples on every rising res_clk edge. In this zero-delay
    // simulation that is the value before the core edge at which res_clk rises.
    byte unsigned received [$];
    int           records;
    logic         valid_before = 1'b0;
    logic [7:0]   data_before = 8'd0;
    logic         clk_before = 1'b0;
    logic         hard_before = 1'b0;
    logic         sent_before = 1'b0;
    int           sent_pulses;
    int           done_pulses;
    logic         expect_done = 1'b0;

    always @(posedge core_clk) begin
        #0.1;
        if (res_clk && !clk_before) begin
            if (valid_before) begin
                received.push_back(data_before);
            end else if (received.size() != 0 && !expect_done) begin
                records++;
            end
        end
        if (hard_before && core_hard_rst_n && (res_valid !== valid_before || res_data !== data_before)) begin
            if (!(res_clk && !clk_before)) fail("result bus changed away from a rising res_clk edge");
        end
        if (sent_before) begin
            sent_pulses++;
            if (!(res_clk && !clk_before && valid_before && !res_valid)) fail("sent away from the sample of the last byte");
        end
        if (done) begin
            done_pulses++;
            if (!(valid_before && !res_valid)) fail("done outside the cycle after the last byte");
        end
        valid_before = res_valid;
        data_before = res_data;
        clk_before = res_clk;
        hard_before = core_hard_rst_n;
        sent_before = sent;
    end

    // DRIVER
    logic [9:0] line_model [16];

    task automatic send_record(input int count, input bit check);
        byte unsigned expected [$];
        int pulses;
        int sent_count;
        for (int i = 0; i < 16; i++) begin
            @(negedge core_clk);
            line_write = 1'b1;
            line_index = 4'(i);
            line_value = 10'($urandom);
            line_model[i] = line_value;
        end
        @(negedge core_clk);
        line_write = 1'b0;
        if (lines !== {line_model[15], line_model[14], line_model[13], line_model[12],
                       line_model[11], line_model[10], line_model[9], line_model[8],
                       line_model[7], line_model[6], line_model[5], line_model[4],
                       line_model[3], line_model[2], line_model[1], line_model[0]}) begin
            fail("lines output differs from the store");
        end
        repeat ($urandom_range(0, 3)) @(negedge core_clk);
        region = 8'($urandom);
        outcome = 3'($urandom_range(0, 4));
        dropped = 1'($urandom);
        line_count = 5'(count);
        expected = {};
        expected.push_back(region);
        expected.push_back({4'd0, dropped, outcome});
        expected.push_back({3'd0, line_count});
        for (int i = 0; i < count; i++) begin
            expected.push_back({line_model[i][9], 6'd0, line_model[i][8]});
            expected.push_back(line_model[i][7:0]);
        end
        received = {};
        pulses = done_pulses;
        sent_count = sent_pulses;
        start = 1'b1;
        @(negedge core_clk);
        start = 1'b0;
        region = 8'hxx;
        outcome = 3'bxxx;
        line_count = 5'bxxxxx;
        if (!check) begin
            return;
        end
        for (int n = 0; n < 200 && done_pulses == pulses; n++) begin
            @(negedge core_clk);
        end
        if (done_pulses != pulses + 1) fail("no done pulse");
        if (sent_pulses != sent_count + 1) fail("no sent pulse");
        if (received.size() != expected.size()) begin
            fail($sformatf("record of %0d bytes, expected %0d", received.size(), expected.size()));
        end else begin
            for (int i = 0; i < expected.size(); i++) begin
                if (received[i] != expected[i]) begin
                    fail($sformatf("byte %0d is 0x%02h, expected 0x%02h", i, received[i], expected[i]));
                end
            end
        end
        repeat (3) @(negedge core_clk);
        if (done_pulses != pulses + 1) fail("more than one done pulse");
        if (sent_pulses != sent_count + 1) fail("more than one sent pulse");
    endtask

    // SCENARIOS
    int done_pulses_before;
    int sent_pulses_before;

    initial begin
        errors = 0;
        records = 0;
        sent_pulses = 0;
        done_pulses = 0;
        #23.0;
        rst_n = 1'b1;
        repeat (5) @(negedge core_clk);

        begin_case();
        if (res_valid !== 1'b0 || res_data !== 8'd0) fail("result bus not idle after reset");
        send_record(0, 1'b1);
        send_record(1, 1'b1);
        send_record(16, 1'b1);
        end_case("record_format");

        begin_case();
        for (int n = 0; n < 40; n++) begin
            #($urandom_range(0, 9000) / 1000.0);
            send_record(int'($urandom_range(0, 16)), 1'b1);
        end
        end_case("record_pacing");

        // A soft reset ends a record with res_valid low and no done, at a
        // rising res_clk edge for either phase of the request
        begin_case();
        for (int n = 0; n < 4; n++) begin
            send_record(16, 1'b0);
            repeat (12 + n) @(negedge core_clk);
            done_pulses_before = done_pulses;
            soft_reset = 1'b1;
            @(negedge core_clk);
            soft_reset = 1'b0;
            wait (soft_clear === 1'b1);
            @(posedge core_clk);
            #0.1;
            if (res_valid !== 1'b0) fail("res_valid high after the first soft_clear edge");
            if (lines !== '0) fail("line store kept through a soft reset");
            wait (soft_clear == 1'b0);
            repeat (40) @(negedge core_clk);
            if (res_valid !== 1'b0) fail("record resumed after a soft reset");
            if (done_pulses != done_pulses_before) fail("done after a cut record");
        end
        send_record(5, 1'b1);
        end_case("soft_reset_mid_record");

        // A soft reset acting at the sample of the last byte leaves the
        // record whole, with sent and without done
        begin_case();
        send_record(0, 1'b0);
        for (int n = 0; n < 20 && !(received.size() == 2 && res_valid && !res_phase); n++) begin
            @(negedge core_clk);
        end
        done_pulses_before = done_pulses;
        sent_pulses_before = sent_pulses;
        soft_reset = 1'b1;
        @(negedge core_clk);
        soft_reset = 1'b0;
        if (soft_clear !== 1'b1 || sent !== 1'b1) fail("sent not high in the first soft_clear cycle");
        repeat (6) @(negedge core_clk);
        if (received.size() != 3) fail($sformatf("record of %0d bytes, expected 3", received.size()));
        if (sent_pulses != sent_pulses_before + 1) fail("no sent pulse");
        if (done_pulses != done_pulses_before) fail("done after a soft reset");
        send_record(2, 1'b1);
        end_case("soft_reset_at_last_byte");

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
