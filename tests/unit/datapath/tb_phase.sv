// Unit testbench of the phase sequencer against simple unit stand-ins.
`timescale 1ns/1ps
module tb_phase;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic soft_clear = 1'b0;

    always #4.1665 clk = !clk;

    logic        accept;
    logic        beat_valid = 1'b0;
    logic        beat_fail = 1'b0;
    logic        beat_end = 1'b0;
    logic        keep_map = 1'b0;
    logic [3:0]  spare_rows = 4'd3;
    logic [3:0]  spare_columns = 4'd5;
    logic [15:0] budget = 16'h1234;
    logic        dropped = 1'b0;
    logic        bist_mode = 1'b0;
    logic [2:0]  phase;
    logic        map_ready;
    logic        report_done;
    logic        clear_start;
    logic        clear_done = 1'b0;
    logic        accum_busy = 1'b0;
    logic        mustrepair_start;
    logic [3:0]  region_spare_rows;
    logic [3:0]  region_spare_columns;
    logic        mustrepair_done = 1'b0;
    logic [1:0]  mustrepair_result = '0;
    logic [8:0]  list_length = '0;
    logic [3:0]  forced_column_count = '0;
    logic [3:0]  forced_row_count = '0;
    logic        forced_read_row;
    logic [2:0]  forced_read_index;
    logic [8:0]  forced_read_address;
    logic        search_start;
    logic [15:0] region_budget;
    logic        search_done = 1'b0;
    logic [1:0]  search_result = '0;
    logic [2:0]  search_subtree = 3'd5;
    logic [15:0] search_nodes = 16'd77;
    logic [4:0]  search_line_count = '0;
    logic [3:0]  search_line_index;
    logic        search_line_column = 1'b0;
    logic [8:0]  search_line_address = '0;
    logic        line_write;
    logic [3:0]  line_index;
    logic [9:0]  line_value;
    logic        result_start;
    logic        result_done = 1'b0;
    logic [7:0]  region;
    logic [2:0]  outcome;
    logic        region_dropped;
    logic [4:0]  line_count;
    logic [8:0]  report_list_length;
    logic [2:0]  subtree;
    logic [15:0] nodes;
    logic        mbist_start;
    logic        mbist_stop;
    logic        mbist_done = 1'b0;

    ra_phase u_dut (.*);

    // ra_phase keeps report_done internal
    assign report_done = u_dut.report_done;

    int errors = 0;
    bit inject;

    task automatic fail(string text);
        $display("ERROR: %s at %0t", text, $time);
        errors++;
    endtask

    // STAND-INS
    // Both line ports answer one cycle late, as ra_mustrepair and ra_search do.
    always @(posedge clk) begin
        forced_read_address <= forced_read_row ? 9'(100 + forced_read_index) : 9'(200 + forced_read_index);
        search_line_address <= 9'(300 + search_line_index);
        search_line_column  <= search_line_index[0];
    end

    int clears = 0;
    int searches = 0;
    int repairs = 0;
    logic [9:0] lines [16];
    bit clear_in_progress = 1'b0;

    always @(posedge clk) begin
        if (clear_start) begin
            clears++;
            clear_in_progress = 1'b1;
            fork
                begin
                    repeat (6) @(posedge clk);
                    #1 clear_done = 1'b1;
                    @(posedge clk);
                    #1 clear_done = 1'b0;
                    clear_in_progress = 1'b0;
                end
            join_none
        end
        if (mustrepair_start) begin
            repairs++;
            if (accum_busy) fail("must-repair started with the pipeline busy");
            if (region_spare_rows != spare_rows || region_spare_columns != spare_columns) fail("spares not latched");
            fork
                begin
                    repeat (4) @(posedge clk);
                    #1 mustrepair_done = 1'b1;
                    @(posedge clk);
                    #1 mustrepair_done = 1'b0;
                end
            join_none
        end
        if (search_start) begin
            searches++;
            if (region_budget != budget) fail("budget not latched");
            fork
                begin
                    repeat (5) @(posedge clk);
                    #1 search_done = 1'b1;
                    @(posedge clk);
                    #1 search_done = 1'b0;
                end
            join_none
        end
        if (line_write) lines[line_index] = line_value;
        if (result_start) begin
            if (clear_in_progress) fail("record started before the clear ended");
            fork
                begin
                    repeat (6) @(posedge clk);
                    #1 result_done = 1'b1;
                    @(posedge clk);
                    #1 result_done = 1'b0;
                end
            join_none
        end
        if (mbist_start) begin
            fork
                begin
                    repeat (8) @(posedge clk);
                    if (!mbist_stop) begin
                        #1 mbist_done = 1'b1;
                        @(posedge clk);
                        #1 mbist_done = 1'b0;
                    end
                end
            join_none
        end
        if (mbist_stop && phase == 3'd5) begin
            fork
                begin
                    repeat (2) @(posedge clk);
                    #1 mbist_done = 1'b1;
                    @(posedge clk);
                    #1 mbist_done = 1'b0;
                end
            join_none
        end
    end

    // HELPERS
    task automatic wait_for(ref logic signal, input int limit, input string what);
        int n;
        n = 0;
        while (!signal && n < limit) begin
            @(posedge clk);
            n++;
        end
        if (!signal) fail({"timeout waiting for ", what});
    endtask

    task automatic end_region(bit busy_cycles);
        while (!accept) @(posedge clk);
        #1 beat_valid = 1'b1;
        beat_fail = 1'b1;
        beat_end = 1'b1;
        accum_busy = 1'b0;
        @(posedge clk);
        #1 beat_valid = 1'b0;
        beat_fail = 1'b0;
        beat_end = 1'b0;
        accum_busy = busy_cycles;
        if (accept) fail("accept still high after the end beat");
        repeat (3) @(posedge clk);
        #1 accum_busy = 1'b0;
    endtask

    // Runs one region and checks the header and the line store.
    task automatic region_case(bit keep, int repair_result, int length, int columns, int rows,
                               int search_outcome, int frames, int want_outcome);
        int clears_before;
        int searches_before;
        int want_lines;
        int want_region;
        clears_before = clears;
        searches_before = searches;
        want_region = region;
        keep_map = keep;
        mustrepair_result = 2'(repair_result);
        list_length = 9'(length);
        forced_column_count = 4'(columns);
        forced_row_count = 4'(rows);
        search_result = 2'(search_outcome);
        search_line_count = 5'(frames);
        for (int i = 0; i < 16; i++) lines[i] = 10'h3FF;
        end_region(1'b1);
        wait_for(result_start, 200, "result_start");
        want_lines = want_outcome == 0 ? columns + rows + ((repair_result == 0 && length != 0) ? frames : 0) : 0;
        if (inject) want_lines++;
        if (int'(outcome) != want_outcome) fail($sformatf("outcome %0d, expected %0d", outcome, want_outcome));
        if (int'(line_count) != want_lines) fail($sformatf("line count %0d, expected %0d", line_count, want_lines));
        if (phase != 3'd4) fail("phase is not REPORT");
        for (int i = 0; i < want_lines; i++) begin
            logic [9:0] want;
            if (i < columns) want = 10'(10'h200 | (200 + i));
            else if (i < columns + rows) want = 10'(100 + i - columns);
            else want = {1'(i - columns - rows), 9'(300 + i - columns - rows)};
            if (lines[i] != want) fail($sformatf("line %0d is %h, expected %h", i, lines[i], want));
        end
        if ((searches != searches_before) != (repair_result == 0 && length != 0)) fail("search started wrongly");
        if ((clears != clears_before) == keep) fail("clear after the region does not follow keep_map");
        if ((want_outcome == 1 || want_outcome == 2 || length == 0) && (subtree != 0 || nodes != 0)) fail("subtree or nodes not zero");
        wait_for(report_done, 20, "report_done");
        if (int'(region) != want_region) fail("region number changed before report_done");
        @(posedge clk);
        #1;
        if (!bist_mode && (!map_ready || phase != 3'd1)) fail("not back in CAPTURE");
        if (int'(region) != (want_region + 1) % 256) fail("region number did not advance");
    endtask

    initial begin
        inject = $test$plusargs("inject");
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (4) @(posedge clk);
        if (clears != 1 || phase != 3'd0) fail("no clear after reset");
        wait_for(map_ready, 20, "map_ready");

        region_case(1'b0, 0, 5, 2, 1, 0, 2, 0);
        region_case(1'b1, 2, 129, 0, 0, 0, 0, 2);
        region_case(1'b0, 1, 0, 3, 0, 0, 0, 1);
        region_case(1'b1, 0, 0, 2, 3, 0, 0, 0);
        region_case(1'b0, 0, 9, 1, 1, 1, 0, 3);
        region_case(1'b1, 0, 9, 0, 2, 2, 0, 4);
        region_case(1'b0, 0, 20, 8, 8, 0, 0, 0);

        // MBIST with a complete run
        @(posedge clk);
        #1 bist_mode = 1'b1;
        wait_for(mbist_start, 10, "mbist_start");
        if (phase != 3'd5 || accept) fail("MBIST phase");
        repeat (20) @(posedge clk);
        if (phase != 3'd5) fail("left MBIST while bist_mode is high");
        #1 bist_mode = 1'b0;
        wait_for(mbist_stop, 5, "mbist_stop");
        wait_for(clear_start, 10, "clear after MBIST");
        wait_for(map_ready, 20, "map_ready after MBIST");

        // MBIST stopped during the run
        #1 bist_mode = 1'b1;
        wait_for(mbist_start, 10, "mbist_start");
        repeat (3) @(posedge clk);
        #1 bist_mode = 1'b0;
        wait_for(mbist_stop, 5, "mbist_stop");
        wait_for(clear_start, 10, "clear after stopped MBIST");
        wait_for(map_ready, 20, "map_ready after stopped MBIST");

        // bist_mode waits while a region has words
        #1 beat_valid = 1'b1;
        beat_fail = 1'b1;
        @(posedge clk);
        #1 beat_valid = 1'b0;
        beat_fail = 1'b0;
        bist_mode = 1'b1;
        repeat (5) @(posedge clk);
        if (phase != 3'd1) fail("MBIST entered in the middle of a region");
        region_case(1'b1, 0, 0, 0, 0, 0, 0, 0);
        wait_for(mbist_start, 10, "mbist_start after the record");
        #1 bist_mode = 1'b0;
        wait_for(map_ready, 40, "map_ready");

        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #1ms;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
