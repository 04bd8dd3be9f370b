// Unit testbench of the capture FIFO across clock ratios.
`timescale 1ns/1ps
module tb_capture;

    logic        fail_clk = 1'b0;
    logic        core_clk = 1'b0;
    logic        fail_rst_n = 1'b0;
    logic        core_hard_rst_n = 1'b0;
    logic [31:0] fail_data = '0;
    logic [8:0]  fail_row = '0;
    logic [3:0]  fail_col = '0;
    logic        fail_valid = 1'b0;
    logic        fail_end = 1'b0;
    logic        accept = 1'b0;
    logic        beat_valid;
    logic        beat_fail;
    logic        beat_end;
    logic [31:0] beat_data;
    logic [8:0]  beat_row;
    logic [3:0]  beat_col;
    logic        drop;

    realtime fail_half = 10.0;
    realtime core_half = 4.1665;

    always #(fail_half) fail_clk = !fail_clk;
    always #(core_half) core_clk = !core_clk;

    ra_capture u_dut (.*);

    int errors = 0;
    bit inject;
    bit sending = 1'b0;
    int load = 100;             // percent of fail_clk cycles with a beat
    logic [46:0] expected [$];
    int sent = 0;
    int received = 0;
    int accepted = 0;
    int drops_seen = 0;
    int drops_expected = 0;

    // SOURCE
    always @(posedge fail_clk) begin
        #2;
        fail_valid = 1'b0;
        fail_end = 1'b0;
        if (sending && $urandom_range(0, 99) < load) begin
            fail_data  = $urandom;
            fail_row   = 9'($urandom);
            fail_col   = 4'($urandom);
            fail_valid = $urandom_range(0, 9) != 0;
            fail_end   = $urandom_range(0, 9) == 0;
        end else begin
            fail_data = $urandom;
        end
        if (fail_valid || fail_end) begin
            expected.push_back({fail_end, fail_valid, fail_col, fail_row, fail_data});
            sent++;
        end
    end

    // SINK
    logic last_present = 1'b0;
    logic drop_due = 1'b0;

    always @(posedge core_clk) begin
        if (core_hard_rst_n) begin
            if (drop !== drop_due) begin
                $display("ERROR: drop %b, expected %b at %0t", drop, drop_due, $time);
                errors++;
            end
            if (drop) drops_seen++;
            drop_due = 1'b0;
            if (u_dut.beat_present) begin
                logic [46:0] want;
                logic [46:0] got;
                got = {beat_end, beat_fail, beat_col, beat_row, beat_data};
                if (expected.size() == 0) begin
                    $display("ERROR: beat with none expected at %0t", $time);
                    errors++;
                end else begin
                    want = expected.pop_front();
                    if (inject && received == 5) want[0] = !want[0];
                    if (got !== want) begin
                        $display("ERROR: beat %0d is %h, expected %h", received, got, want);
                        errors++;
                    end
                end
                if (last_present) begin
                    $display("ERROR: beats in consecutive core cycles at %0t", $time);
                    errors++;
                end
                if (beat_valid !== accept) begin
                    $display("ERROR: beat_valid does not follow accept");
                    errors++;
                end
                if (accept) accepted++;
                drop_due = beat_fail & !accept;
                if (drop_due) drops_expected++;
                received++;
            end else if (beat_valid) begin
                $display("ERROR: beat_valid without a beat");
                errors++;
            end
            last_present = u_dut.beat_present;
            #1 accept = $urandom_range(0, 3) != 0;
        end
    end

    // SEGMENTS
    task automatic segment(realtime fail_ns, realtime core_ns, int percent, int beats);
        fail_half = fail_ns / 2.0;
        core_half = core_ns / 2.0;
        load = percent;
        fail_rst_n = 1'b0;
        core_hard_rst_n = 1'b0;
        sending = 1'b0;
        expected = {};
        sent = 0;
        received = 0;
        #100;
        @(posedge core_clk) #1 core_hard_rst_n = 1'b1;
        @(posedge fail_clk) #1 fail_rst_n = 1'b1;
        repeat (3) @(posedge fail_clk);
        sending = 1'b1;
        while (sent < beats) @(posedge fail_clk);
        sending = 1'b0;
        repeat (20) @(posedge fail_clk);
        repeat (10) @(posedge core_clk);
        if (received != sent || expected.size() != 0) begin
            $display("ERROR: fail %0.3f ns, core %0.3f ns: %0d sent, %0d received", fail_ns, core_ns, sent, received);
            errors++;
        end
        $display("fail %0.3f ns, core %0.3f ns, load %0d%%: %0d beats through", fail_ns, core_ns, percent, received);
    endtask

    initial begin
        int seed;
        inject = $test$plusargs("inject");
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        segment(20.0, 8.333, 100, 3000);
        segment(20.0, 6.1, 100, 2000);
        segment(16.8, 8.333, 100, 2000);
        segment(20.0, 13.0, 70, 1500);
        segment(9.0, 8.333, 40, 1500);
        for (int k = 0; k < 4; k++) begin
            realtime fail_ns;
            realtime core_ns;
            fail_ns = 10.0 + $urandom_range(0, 2000) / 100.0;
            core_ns = 5.0 + $urandom_range(0, 500) / 100.0;
            segment(fail_ns, core_ns, core_ns * 2.0 < fail_ns ? 100 : 30, 1000);
        end
        if (drops_seen != drops_expected || drops_seen == 0) begin
            $display("ERROR: %0d drops seen, %0d expected", drops_seen, drops_expected);
            errors++;
        end
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #5ms;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
