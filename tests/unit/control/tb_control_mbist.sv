`timescale 1ns / 1ps

module tb_control_mbist;

    localparam real CORE_HALF = 4.1665;

    logic core_clk = 1'b0;
    logic rst_n = 1'b0;

    always #(CORE_HALF) core_clk = ~core_clk;

    logic        mbist_start = 1'b0;
    logic        mbist_stop = 1'b0;
    logic        mbist_done;
    logic        bist_enable;
    logic        bist_memory_enable;
    logic        bist_write;
    logic        bist_read;
    logic [8:0]  bist_address;
    logic        bist_data;
    logic        bist_check;
    logic        bist_expect;
    logic [11:0] bist_mismatch;
    logic        bist_done;
    logic        bist_fail;
    logic        bist_result_done;
    logic        bist_result_fail;
    logic [11:0] bist_fail_mask;

    ra_mbist u_dut (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .soft_clear         (1'b0),
        .mbist_start        (mbist_start),
        .mbist_stop         (mbist_stop),
        .mbist_done         (mbist_done),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_read          (bist_read),
        .bist_address       (bist_address),
        .bist_data          (bist_data),
        .bist_check         (bist_check),
        .bist_expect        (bist_expect),
        .bist_mismatch      (bist_mismatch),
        .bist_done          (bist_done),
        .bist_fail          (bist_fail),
        .bist_result_done   (bist_result_done),
        .bist_result_fail   (bist_result_fail),
        .bist_fail_mask     (bist_fail_mask)
    );

    // MACROS
    // Faults are forced on these read nets by the scenarios below.
    logic [7:0][63:0] bank_read;
    logic [15:0]      row_read;
    logic [63:0]      column_read_0;
    logic [63:0]      column_read_1;
    logic [31:0]      list_read;
    logic             in_64;
    logic             in_256;

    assign in_64  = bist_address < 9'd64;
    assign in_256 = bist_address < 9'd256;

    for (genvar b = 0; b < 8; b++) begin : g_bank
        ra_sram_512x64 u_bank (
            .clk                (core_clk),
            .rst_n              (rst_n),
            .test_mode          (1'b0),
            .memory_enable      (1'b0),
            .write_enable       (1'b0),
            .read_enable        (1'b0),
            .address            (9'd0),
            .write_data         (64'd0),
            .write_mask         (64'd0),
            .read_data          (bank_read[b]),
            .bist_enable        (bist_enable),
            .bist_memory_enable (bist_memory_enable),
            .bist_write_enable  (bist_write),
            .bist_read_enable   (bist_read),
            .bist_address       (bist_address),
            .bist_write_data    ({64{bist_data}})
        );
    end

    ra_sram_512x16 u_row (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .test_mode          (1'b0),
        .memory_enable      (1'b0),
        .write_enable       (1'b0),
        .read_enable        (1'b0),
        .address            (9'd0),
        .write_data         (16'd0),
        .write_mask         (16'd0),
        .read_data          (row_read),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable),
        .bist_write_enable  (bist_write),
        .bist_read_enable   (bist_read),
        .bist_address       (bist_address),
        .bist_write_data    ({16{bist_data}})
    );

    ra_sram_64x64 u_column_0 (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .test_mode          (1'b0),
        .memory_enable      (1'b0),
        .write_enable       (1'b0),
        .read_enable        (1'b0),
        .address            (6'd0),
        .write_data         (64'd0),
        .write_mask         (64'd0),
        .read_data          (column_read_0),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable & in_64),
        .bist_write_enable  (bist_write),
        .bist_read_enable   (bist_read),
        .bist_address       (bist_address[5:0]),
        .bist_write_data    ({64{bist_data}})
    );

    ra_sram_64x64 u_column_1 (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .test_mode          (1'b0),
        .memory_enable      (1'b0),
        .write_enable       (1'b0),
        .read_enable        (1'b0),
        .address            (6'd0),
        .write_data         (64'd0),
        .write_mask         (64'd0),
        .read_data          (column_read_1),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable & in_64),
        .bist_write_enable  (bist_write),
        .bist_read_enable   (bist_read),
        .bist_address       (bist_address[5:0]),
        .bist_write_data    ({64{bist_data}})
    );

    ra_sram_256x32 u_list (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .test_mode          (1'b0),
        .memory_enable      (1'b0),
        .write_enable       (1'b0),
        .read_enable        (1'b0),
        .address            (8'd0),
        .write_data         (32'd0),
        .write_mask         (32'd0),
        .read_data          (list_read),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable & in_256),
        .bist_write_enable  (bist_write),
        .bist_read_enable   (bist_read),
        .bist_address       (bist_address[7:0]),
        .bist_write_data    ({32{bist_data}})
    );

    // COMPARE SITES
    // A model of the datapath compare: the macro output is registered, compared
    // in the check cycle and the mismatch is registered. The small macros delay
    // their address condition by two cycles. site_delay (1 to 3) sets how many
    // cycles after the check the mismatch arrives, and last_fault adds a
    // mismatch on the final check of a run only.
    logic [7:0][63:0] bank_hold;
    logic [15:0]      row_hold;
    logic [63:0]      column_hold_0;
    logic [63:0]      column_hold_1;
    logic [31:0]      list_hold;
    logic [1:0]       in_64_delay;
    logic [1:0]       in_256_delay;
    logic [11:0]      mismatch_next;
    logic [2:0][11:0] mismatch_pipe;
    int               site_delay = 1;
    logic [11:0]      last_fault = 12'd0;
    int               check_count;

    always @(posedge core_clk) begin
        bank_hold     <= bank_read;
        row_hold      <= row_read;
        column_hold_0 <= column_read_0;
        column_hold_1 <= column_read_1;
        list_hold     <= list_read;
        in_64_delay   <= {in_64_delay[0], in_64};
        in_256_delay  <= {in_256_delay[0], in_256};
        mismatch_pipe <= rst_n ? {mismatch_pipe[1:0], mismatch_next} : '0;
        if (bist_check) begin
            check_count <= check_count + 1;
        end
    end

    assign bist_mismatch = mismatch_pipe[site_delay - 1];

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            mismatch_next[b] = bist_check && bank_hold[b] != {64{bist_expect}};
        end
        mismatch_next[8]  = bist_check && row_hold != {16{bist_expect}};
        mismatch_next[9]  = bist_check && in_64_delay[1] && column_hold_0 != {64{bist_expect}};
        mismatch_next[10] = bist_check && in_64_delay[1] && column_hold_1 != {64{bist_expect}};
        mismatch_next[11] = bist_check && in_256_delay[1] && list_hold != {32{bist_expect}};
        if (bist_check && check_count == 2559) begin
            mismatch_next = mismatch_next | last_fault;
        end
    end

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

    // REFERENCE MARCH
    // Every access on the bus is compared with the March C- order: element,
    // direction, operation and data.
    typedef struct packed {
        logic       write;
        logic [8:0] address;
        logic       data;
    } access_t;

    access_t march [$];

    initial begin
        for (int a = 0; a < 512; a++) march.push_back('{1'b1, 9'(a), 1'b0});
        for (int a = 0; a < 512; a++) begin
            march.push_back('{1'b0, 9'(a), 1'b0});
            march.push_back('{1'b1, 9'(a), 1'b1});
        end
        for (int a = 0; a < 512; a++) begin
            march.push_back('{1'b0, 9'(a), 1'b1});
            march.push_back('{1'b1, 9'(a), 1'b0});
        end
        for (int a = 511; a >= 0; a--) begin
            march.push_back('{1'b0, 9'(a), 1'b0});
            march.push_back('{1'b1, 9'(a), 1'b1});
        end
        for (int a = 511; a >= 0; a--) begin
            march.push_back('{1'b0, 9'(a), 1'b1});
            march.push_back('{1'b1, 9'(a), 1'b0});
        end
        for (int a = 511; a >= 0; a--) march.push_back('{1'b0, 9'(a), 1'b0});
    end

    // BUS MONITOR
    int   access_count;
    int   done_count;
    logic enable_before = 1'b0;
    logic access_before = 1'b0;
    logic [1:0] read_delay = 2'b00;
    logic [1:0] expect_delay = 2'b00;

    always @(negedge core_clk) begin
        if (rst_n) begin
            if (bist_memory_enable) begin
                if (!enable_before || !bist_enable) fail("access without an idle enable cycle before it");
                if (bist_write == bist_read) fail("access neither read nor write");
                if (access_count < march.size()) begin
                    if (bist_write !== march[access_count].write || bist_address !== march[access_count].address
                        || bist_data !== march[access_count].data) begin
                        fail($sformatf("access %0d: write %0b address %0d data %0b out of March order",
                                       access_count, bist_write, bist_address, bist_data));
                    end
                end else begin
                    fail("more accesses than March C- has");
                end
                access_count++;
            end else if (bist_write || bist_read) begin
                fail("write or read without the memory enable");
            end
            if (enable_before && !bist_enable && access_before) fail("enable dropped right after an access");
            if (bist_check !== read_delay[1] || (bist_check && bist_expect !== expect_delay[1])) begin
                fail("check and expect not two cycles after the read");
            end
            if (mbist_done) done_count++;
        end
        read_delay    <= {read_delay[0], bist_memory_enable & bist_read};
        expect_delay  <= {expect_delay[0], bist_data};
        enable_before <= bist_enable;
        access_before <= bist_memory_enable;
    end

    // DRIVER
    task automatic run_march(input int stop_after, output int cycles);
        cycles = 0;
        access_count = 0;
        done_count = 0;
        check_count = 0;
        @(negedge core_clk);
        mbist_start = 1'b1;
        @(negedge core_clk);
        mbist_start = 1'b0;
        while (done_count == 0 && cycles < 6000) begin
            @(negedge core_clk);
            cycles++;
            if (cycles == stop_after) begin
                mbist_stop = 1'b1;
                @(negedge core_clk);
                mbist_stop = 1'b0;
            end
        end
        repeat (4) @(negedge core_clk);
        if (done_count != 1) fail($sformatf("%0d mbist_done pulses", done_count));
        if (bist_enable || bist_memory_enable) fail("bus still enabled after mbist_done");
    endtask

    task automatic stop_pins();
        @(negedge core_clk);
        mbist_stop = 1'b1;
        @(negedge core_clk);
        mbist_stop = 1'b0;
        #0.1;
        if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail("pins did not fall after mbist_stop");
    endtask

    task automatic check_result(input logic fail_expected, input logic [11:0] mask_expected);
        if (bist_done !== 1'b1 || bist_fail !== fail_expected) begin
            fail($sformatf("pins done %0b fail %0b, expected 1 %0b", bist_done, bist_fail, fail_expected));
        end
        if (bist_result_done !== 1'b1 || bist_result_fail !== fail_expected || bist_fail_mask !== mask_expected) begin
            fail($sformatf("result done %0b fail %0b mask 0x%03h, expected mask 0x%03h",
                           bist_result_done, bist_result_fail, bist_fail_mask, mask_expected));
        end
    endtask

    // SCENARIOS
    int cycles;

    initial begin
        errors = 0;
        #23.0;
        rst_n = 1'b1;
        repeat (3) @(negedge core_clk);

        begin_case();
        if (bist_done || bist_fail || bist_result_done || bist_enable) fail("outputs not idle after reset");
        run_march(0, cycles);
        if (access_count != 5120) fail($sformatf("%0d accesses", access_count));
        if (cycles > 5140) fail($sformatf("run took %0d cycles", cycles));
        check_result(1'b0, 12'h000);
        repeat (20) @(negedge core_clk);
        if (bist_done !== 1'b1) fail("bist_done did not hold");
        stop_pins();
        $display("  clean run: %0d cycles", cycles);
        end_case("march_clean");

        begin_case();
        force column_read_1[40] = 1'b1;
        run_march(0, cycles);
        release column_read_1[40];
        check_result(1'b1, 12'h400);
        stop_pins();
        if (bist_result_fail !== 1'b1 || bist_fail_mask !== 12'h400) fail("BIST result lost at mbist_stop");
        end_case("march_column_stuck_at_1");

        begin_case();
        force bank_read[3][5] = 1'b0;
        force list_read[31] = 1'b0;
        run_march(0, cycles);
        release bank_read[3][5];
        release list_read[31];
        check_result(1'b1, 12'h808);
        stop_pins();
        end_case("march_bank_and_list_stuck_at_0");

        begin_case();
        run_march(1500, cycles);
        if (cycles > 1510) fail($sformatf("stop took %0d cycles", cycles - 1500));
        if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail("pins set by a stopped run");
        if (bist_fail_mask !== 12'h808) fail("stopped run changed the BIST result");
        run_march(0, cycles);
        check_result(1'b0, 12'h000);
        end_case("march_stopped");

        // The last check of the run is the latest a mismatch can be sent, and
        // the sites may take up to three cycles to send it.
        for (int delay = 1; delay <= 3; delay++) begin
            begin_case();
            site_delay = delay;
            last_fault = 12'h021;
            run_march(0, cycles);
            last_fault = 12'd0;
            check_result(1'b1, 12'h021);
            stop_pins();
            end_case($sformatf("march_last_read_mismatch_delay_%0d", delay));
        end
        site_delay = 1;

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL watchdog");
        $finish;
    end

endmodule
