`timescale 1ns / 1ps

module tb_control_spi;

    localparam real CORE_HALF = 4.1665;
    localparam real SPI_HALF  = 20.0;

    logic core_clk = 1'b0;
    logic fail_clk = 1'b0;
    logic spi_sclk = 1'b0;
    logic rst_n = 1'b0;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    logic spi_miso;

    always #(CORE_HALF) core_clk = ~core_clk;
    always #10.0 fail_clk = ~fail_clk;

    // DUT
    logic         fail_domain_clk;
    logic         spi_domain_clk;
    logic         core_hard_rst_n;
    logic         fail_rst_n;
    logic         spi_rst_n;
    logic         bist_mode_sync;
    logic         res_clk;
    logic         res_phase;
    logic         soft_reset;
    logic         soft_clear;
    logic [7:0]   register_address;
    logic         register_write;
    logic [31:0]  register_write_data;
    logic [31:0]  register_read_data;
    logic         keep_map;
    logic [3:0]   spare_rows;
    logic [3:0]   spare_columns;
    logic [15:0]  budget;
    logic         dropped;
    logic [2:0]   phase = 3'd1;
    logic         map_ready = 1'b1;
    logic         drop = 1'b0;
    logic         record_sent = 1'b0;
    logic [2:0]   outcome = 3'd0;
    logic [4:0]   line_count = 5'd0;
    logic [8:0]   list_length = 9'd0;
    logic [7:0]   region = 8'd0;
    logic [2:0]   subtree = 3'd0;
    logic [15:0]  nodes = 16'd0;
    logic [159:0] lines = '0;
    logic         bist_done = 1'b0;
    logic         bist_fail = 1'b0;
    logic         bist_result_done = 1'b0;
    logic         bist_result_fail = 1'b0;
    logic [11:0]  bist_fail_mask = 12'd0;

    ra_clock_reset u_clock_reset (
        .core_clk        (core_clk),
        .fail_clk        (fail_clk),
        .spi_sclk        (spi_sclk),
        .rst_n           (rst_n),
        .spi_cs_n        (spi_cs_n),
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

    ra_spi u_spi (
        .spi_clk             (spi_domain_clk),
        .spi_rst_n           (spi_rst_n),
        .rst_n               (rst_n),
        .spi_mosi            (spi_mosi),
        .spi_miso            (spi_miso),
        .core_clk            (core_clk),
        .core_hard_rst_n     (core_hard_rst_n),
        .register_address    (register_address),
        .register_write      (register_write),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data)
    );

    ra_regs #(.LANES(6)) u_regs (
        .clk                 (core_clk),
        .rst_n               (core_hard_rst_n),
        .register_address    (register_address),
        .register_write      (register_write),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data),
        .keep_map            (keep_map),
        .spare_rows          (spare_rows),
        .spare_columns       (spare_columns),
        .budget              (budget),
        .soft_reset          (soft_reset),
        .soft_clear          (soft_clear),
        .dropped             (dropped),
        .phase               (phase),
        .map_ready           (map_ready),
        .drop                (drop),
        .record_sent         (record_sent),
        .outcome             (outcome),
        .line_count          (line_count),
        .list_length         (list_length),
        .region              (region),
        .subtree             (subtree),
        .nodes               (nodes),
        .lines               (lines),
        .bist_done           (bist_done),
        .bist_fail           (bist_fail),
        .bist_result_done    (bist_result_done),
        .bist_result_fail    (bist_result_fail),
        .bist_fail_mask      (bist_fail_mask)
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

    // HOST
    // miso_window marks the bits in which a read returns data. Outside it the
    // host checks that spi_miso is low.
    real  last_edge_time;
    logic miso_window;

    task automatic spi_frame(input logic [7:0] command, input logic [7:0] address,
                             input logic [31:0] data, input int bits, input int cs_delay_halves,
                             output logic [31:0] read_value);
        logic [55:0] outgoing;
        read_value = 32'd0;
        outgoing = {command, address, command == 8'h03 ? 8'h00 : data[31:24], data[23:0], 8'h00};
        spi_cs_n = 1'b0;
        #(SPI_HALF);
        for (int i = 0; i < bits; i++) begin
            spi_mosi = outgoing[55 - i];
            #(SPI_HALF);
            miso_window = command == 8'h03 && i >= 24 && i < 56;
            if (miso_window) begin
                read_value = {read_value[30:0], spi_miso};
            end else if (spi_miso !== 1'b0) begin
                fail($sformatf("spi_miso high outside read data at bit %0d", i));
            end
            spi_sclk = 1'b1;
            last_edge_time = $realtime;
            #(SPI_HALF);
            if (i != bits - 1) begin
                spi_sclk = 1'b0;
            end
        end
        if (cs_delay_halves == 0) begin
            #0.5;
        end else begin
            #(SPI_HALF * cs_delay_halves);
        end
        spi_sclk = 1'b0;
        spi_cs_n = 1'b1;
        #0.1;
        if (spi_miso !== 1'b0) begin
            fail("spi_miso high after the frame");
        end
        #(50.0 + $urandom_range(0, 20));
    endtask

    task automatic spi_write(input logic [7:0] address, input logic [31:0] data, input int cs_delay_halves = 1);
        logic [31:0] unused;
        spi_frame(8'h02, address, data, 48, cs_delay_halves, unused);
    endtask

    task automatic spi_read(input logic [7:0] address, output logic [31:0] value, input int cs_delay_halves = 1);
        spi_frame(8'h03, address, 32'd0, 56, cs_delay_halves, value);
    endtask

    task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        spi_read(address, value, int'($urandom_range(0, 2)));
        if (value !== expected) begin
            fail($sformatf("%s: read 0x%08h from 0x%02h, expected 0x%08h", what, value, address, expected));
        end
    endtask

    task automatic chip_reset();
        rst_n = 1'b0;
        #(100.0 + $urandom_range(0, 17));
        rst_n = 1'b1;
        repeat (4) @(posedge core_clk);
    endtask

    // WRITE LATENCY
    // Every change of budget must follow the last sampled bit of its frame
    // within 8 core cycles.
    always @(budget) begin
        if (rst_n && core_hard_rst_n && $realtime - last_edge_time > 8.0 * 2.0 * CORE_HALF) begin
            fail($sformatf("budget changed %0.1f ns after the last bit", $realtime - last_edge_time));
        end
    end

    // SCENARIOS
    logic [31:0] model_budget;
    logic [31:0] model_spares;
    logic        model_keep;
    logic [31:0] value;
    int          rst_time;

    initial begin
        errors = 0;
        miso_window = 1'b0;
        last_edge_time = 0.0;

        // Reset values
        begin_case();
        #(37.0 + $urandom_range(0, 9));
        chip_reset();
        expect_read(8'h00, 32'h5241_0006, "ID");
        expect_read(8'h04, 32'h0000_0000, "CONTROL");
        expect_read(8'h08, 32'h0000_0808, "SPARES");
        expect_read(8'h0C, 32'h0000_1000, "BUDGET");
        expect_read(8'h10, 32'h0000_0009, "STATUS");
        expect_read(8'h14, 32'h0000_0000, "DROPS");
        expect_read(8'h18, 32'h0000_0000, "RESULT");
        expect_read(8'h1C, 32'h0000_0000, "SEARCH");
        for (int j = 0; j < 8; j++) begin
            expect_read(8'h20 + 8'(4 * j), 32'h0000_0000, "LINES");
        end
        expect_read(8'h40, 32'h0000_0000, "BIST");
        expect_read(8'h44, 32'h0000_0000, "unlisted 0x44");
        expect_read(8'h01, 32'h0000_0000, "unlisted 0x01");
        expect_read(8'hFC, 32'h0000_0000, "unlisted 0xFC");
        end_case("reset_values");

        // Writes with clamping and ignored bits
        begin_case();
        spi_write(8'h0C, 32'hFFFF_BEEF, 0);
        expect_read(8'h0C, 32'h0000_BEEF, "BUDGET");
        if (budget !== 16'hBEEF) fail("budget output");
        spi_write(8'h08, 32'h0000_0F0F, 2);
        expect_read(8'h08, 32'h0000_0808, "SPARES clamped");
        spi_write(8'h08, 32'hFFFF_F3F5, 0);
        expect_read(8'h08, 32'h0000_0305, "SPARES");
        if (spare_rows !== 4'd5 || spare_columns !== 4'd3) fail("spare outputs");
        spi_write(8'h08, 32'h0000_0900, 1);
        expect_read(8'h08, 32'h0000_0800, "SPARES columns clamped");
        spi_write(8'h04, 32'hFFFF_FFFD, 1);
        expect_read(8'h04, 32'h0000_0001, "CONTROL");
        if (keep_map !== 1'b1) fail("keep_map output");
        spi_write(8'h00, 32'h1234_5678, 1);
        expect_read(8'h00, 32'h5241_0006, "ID after a write");
        end_case("write_and_read");

        // Back to back frames at 25 MHz, any core phase, cs rising 0 to 2
        // half periods after the last bit
        begin_case();
        model_budget = 32'h0000_BEEF;
        model_spares = 32'h0000_0800;
        model_keep = 1'b1;
        for (int n = 0; n < 60; n++) begin
            int kind;
            int delay;
            logic [31:0] data;
            kind = int'($urandom_range(0, 5));
            delay = int'($urandom_range(0, 2));
            data = $urandom;
            #($urandom_range(0, 8333) / 1000.0);
            case (kind)
                0: begin
                    spi_write(8'h0C, data, delay);
                    model_budget = {16'd0, data[15:0]};
                end
                1: begin
                    spi_write(8'h08, data, delay);
                    model_spares = {20'd0, data[11:8] > 4'd8 ? 4'd8 : data[11:8], 4'd0, data[3:0] > 4'd8 ? 4'd8 : data[3:0]};
                end
                2: begin
                    spi_write(8'h04, data & 32'hFFFF_FFFD, delay);
                    model_keep = data[0];
                end
                3: expect_read(8'h0C, model_budget, "BUDGET back to back");
                4: expect_read(8'h08, model_spares, "SPARES back to back");
                default: expect_read(8'h04, {31'd0, model_keep}, "CONTROL back to back");
            endcase
        end
        end_case("back_to_back");

        // Frames with no effect
        begin_case();
        spi_frame(8'h02, 8'h0C, 32'h0000_1111, 47, 1, value);
        expect_read(8'h0C, model_budget, "write cut one bit short");
        spi_frame(8'h04, 8'h0C, 32'h0000_2222, 48, 1, value);
        expect_read(8'h0C, model_budget, "unknown command");
        spi_frame(8'h83, 8'h0C, 32'h0000_0000, 56, 1, value);
        if (value !== 32'd0) fail("unknown read command returned data");
        spi_frame(8'h02, 8'h0C, 32'h0000_3333, 56, 0, value);
        model_budget = 32'h0000_3333;
        expect_read(8'h0C, model_budget, "bits after the data");
        end_case("ignored_frames");

        // A frame that starts in reset is ignored, even if rst_n rises during it
        begin_case();
        spi_write(8'h0C, 32'h0000_4444, 1);
        rst_n = 1'b0;
        #120.0;
        fork
            spi_write(8'h0C, 32'h0000_5555, 1);
            begin
                #(SPI_HALF * 2 * 10);
                rst_n = 1'b1;
            end
        join
        if (budget !== 16'h1000) fail($sformatf("frame begun in reset was applied (budget 0x%04h)", budget));
        expect_read(8'h0C, 32'h0000_1000, "after a frame begun in reset");
        rst_n = 1'b0;
        #120.0;
        fork
            spi_write(8'h0C, 32'h0000_5A5A, 1);
            begin
                #5.0;
                rst_n = 1'b1;
            end
        join
        if (budget !== 16'h1000) fail("frame begun 5 ns before the end of reset was applied");
        end_case("frame_in_reset");

        // A frame whose cs falls 60 ns after rst_n rises is accepted
        begin_case();
        rst_n = 1'b0;
        #(100.0 + $urandom_range(0, 9));
        rst_n = 1'b1;
        #60.0;
        spi_write(8'h0C, 32'h0000_6666, 0);
        expect_read(8'h0C, 32'h0000_6666, "frame right after reset");
        rst_n = 1'b0;
        #(100.0 + $urandom_range(0, 9));
        rst_n = 1'b1;
        #60.0;
        expect_read(8'h00, 32'h5241_0006, "read right after reset");
        end_case("frame_after_reset");

        // A reset during a frame cancels it
        begin_case();
        fork
            spi_write(8'h0C, 32'h0000_7777, 1);
            begin
                #(SPI_HALF * 2 * 30);
                rst_n = 1'b0;
                #110.0;
                rst_n = 1'b1;
            end
        join
        expect_read(8'h0C, 32'h0000_1000, "frame cut by reset");
        end_case("reset_during_frame");

        // Drop counter
        begin_case();
        for (int n = 0; n < 5; n++) begin
            @(negedge core_clk);
            drop = 1'b1;
            @(negedge core_clk);
            drop = 1'b0;
        end
        expect_read(8'h14, 32'h0000_0005, "DROPS");
        expect_read(8'h10, 32'h0000_0019, "STATUS dropped");
        if (dropped !== 1'b1) fail("dropped output");
        spi_write(8'h14, 32'h0000_0000, 1);
        expect_read(8'h14, 32'h0000_0000, "DROPS cleared");
        expect_read(8'h10, 32'h0000_0009, "STATUS dropped cleared");
        @(negedge core_clk);
        drop = 1'b1;
        repeat (70000) @(negedge core_clk);
        drop = 1'b0;
        expect_read(8'h14, 32'h0000_FFFF, "DROPS saturated");
        spi_write(8'h14, 32'hFFFF_FFFF, 1);
        expect_read(8'h10, 32'h0000_0009, "STATUS after the second clear");
        end_case("drop_count");

        // Result registers
        begin_case();
        @(negedge core_clk);
        outcome = 3'd0;
        line_count = 5'd3;
        list_length = 9'd17;
        region = 8'd42;
        subtree = 3'd5;
        nodes = 16'hABCD;
        for (int i = 0; i < 16; i++) begin
            lines[10 * i +: 10] = 10'(i * 37 + 5);
        end
        record_sent = 1'b1;
        @(negedge core_clk);
        record_sent = 1'b0;
        lines = '1;
        outcome = 3'd7;
        expect_read(8'h18, {7'd0, 9'd17, 3'd0, 5'd3, 5'd0, 3'd0}, "RESULT");
        expect_read(8'h1C, {16'hABCD, 5'd0, 3'd5, 8'd42}, "SEARCH");
        expect_read(8'h20, {6'd0, 10'(1 * 37 + 5), 6'd0, 10'(0 * 37 + 5)}, "LINES0");
        expect_read(8'h24, {6'd0, 10'd0, 6'd0, 10'(2 * 37 + 5)}, "LINES1");
        expect_read(8'h3C, 32'd0, "LINES7");
        expect_read(8'h10, 32'h0000_0089, "STATUS result_valid");
        @(negedge core_clk);
        line_count = 5'd16;
        for (int i = 0; i < 16; i++) begin
            lines[10 * i +: 10] = 10'(1023 - i);
        end
        record_sent = 1'b1;
        @(negedge core_clk);
        record_sent = 1'b0;
        expect_read(8'h3C, {6'd0, 10'(1023 - 15), 6'd0, 10'(1023 - 14)}, "LINES7 full");
        expect_read(8'h30, {6'd0, 10'(1023 - 9), 6'd0, 10'(1023 - 8)}, "LINES4 full");
        end_case("result_registers");

        // BIST register and status bits
        begin_case();
        bist_done = 1'b1;
        bist_fail = 1'b1;
        bist_result_done = 1'b1;
        bist_result_fail = 1'b1;
        bist_fail_mask = 12'hA53;
        expect_read(8'h40, 32'h0A53_0003, "BIST");
        expect_read(8'h10, 32'h0000_00E9, "STATUS with BIST");
        bist_done = 1'b0;
        bist_fail = 1'b0;
        phase = 3'd5;
        map_ready = 1'b0;
        expect_read(8'h10, 32'h0000_0085, "STATUS phase");
        end_case("bist_and_status");

        // Soft reset: soft_clear for 4 cycles from a res_phase cycle,
        // registers and drops kept
        begin_case();
        fork
            spi_write(8'h04, 32'h0000_0002, 0);
            begin
                int clear_cycles;
                clear_cycles = 0;
                @(posedge soft_clear);
                #0.1;
                if (res_phase !== 1'b1) fail("soft_clear began in a cycle with res_phase low");
                while (soft_clear === 1'b1) begin
                    @(posedge core_clk);
                    #0.1;
                    clear_cycles++;
                    if (core_hard_rst_n !== 1'b1) fail("soft reset reached core_hard_rst_n");
                end
                if (clear_cycles != 4) fail($sformatf("soft_clear high for %0d cycles", clear_cycles));
            end
        join
        expect_read(8'h10, 32'h0000_0005, "STATUS after soft reset");
        expect_read(8'h0C, 32'h0000_1000, "BUDGET kept");
        expect_read(8'h1C, {16'hABCD, 5'd0, 3'd5, 8'd42}, "SEARCH kept");
        spi_write(8'h04, 32'h0000_0003, 2);
        expect_read(8'h04, 32'h0000_0001, "keep_map written with soft_reset");
        end_case("soft_reset");

        // A record sent before or in the first soft_clear cycle is taken, and
        // result_valid stays clear
        begin_case();
        fork
            spi_write(8'h04, 32'h0000_0002, 0);
            begin
                @(posedge soft_reset);
                @(negedge core_clk);
                outcome = 3'd1;
                line_count = 5'd1;
                list_length = 9'd3;
                region = 8'd7;
                subtree = 3'd1;
                nodes = 16'h0101;
                lines = '0;
                lines[9:0] = 10'h155;
                record_sent = 1'b1;
                while (soft_clear !== 1'b1) @(negedge core_clk);
                outcome = 3'd2;
                line_count = 5'd2;
                list_length = 9'd99;
                region = 8'd77;
                subtree = 3'd3;
                nodes = 16'h1234;
                lines[19:0] = {10'h2AA, 10'h0F0};
                @(negedge core_clk);
                record_sent = 1'b0;
            end
        join
        expect_read(8'h10, 32'h0000_0005, "STATUS after a record in the soft reset");
        expect_read(8'h18, {7'd0, 9'd99, 3'd0, 5'd2, 5'd0, 3'd2}, "RESULT from the soft_clear cycle");
        expect_read(8'h1C, {16'h1234, 5'd0, 3'd3, 8'd77}, "SEARCH from the soft_clear cycle");
        expect_read(8'h20, {6'd0, 10'h2AA, 6'd0, 10'h0F0}, "LINES0 from the soft_clear cycle");
        @(negedge core_clk);
        record_sent = 1'b1;
        @(negedge core_clk);
        record_sent = 1'b0;
        expect_read(8'h10, 32'h0000_0085, "STATUS result_valid after the soft reset");
        end_case("soft_reset_record");

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL watchdog");
        $finish;
    end

endmodule
