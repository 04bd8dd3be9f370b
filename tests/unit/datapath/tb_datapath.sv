// Unit testbench of the accumulator, bank slices, counter, must-repair and fail list.
`timescale 1ns/1ps
module tb_datapath;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic soft_clear = 1'b0;

    always #4.1665 clk = !clk;

    // DUT SIGNALS
    logic         beat_valid;
    logic         beat_fail;
    logic [31:0]  beat_data;
    logic [8:0]   beat_row;
    logic [3:0]   beat_col;
    logic         busy;
    logic         clear_start;
    logic         clear_done;
    logic [7:0]   bank_read;
    logic [7:0]   bank_write;
    logic [8:0]   bank_address;
    logic         bank_write_data;
    logic [63:0]  bank_write_mask;
    logic [511:0] bank_read_word;
    logic         count_read;
    logic [8:0]   count_read_row;
    logic [3:0]   count_read_group;
    logic         count_update;
    logic [8:0]   count_row;
    logic [3:0]   count_group;
    logic [31:0]  count_new;
    logic         count_forward_row;
    logic         count_forward_group;
    logic         count_clear;
    logic [8:0]   count_clear_address;
    logic         row_read;
    logic         flag_write;
    logic [8:0]   row_address;
    logic         column_read;
    logic [3:0]   column_group;
    logic [15:0]  row_word;
    logic [127:0] column_word;
    logic [7:0]   mask_load;
    logic         mask_half;
    logic [31:0]  mask_bits;
    logic         sweep_read;
    logic [8:0]   sweep_address;
    logic [7:0]   row_has_fail;
    logic         extract_clear;
    logic         extract_load;
    logic [7:0]   extract_take;
    logic [7:0]   extract_any;
    logic [7:0]   extract_many;
    logic [47:0]  extract_index;
    logic         list_write;
    logic [7:0]   list_write_address;
    logic [8:0]   list_write_row;
    logic [8:0]   list_write_column;
    logic         repair_start;
    logic [3:0]   spare_rows;
    logic [3:0]   spare_columns;
    logic         repair_done;
    logic [1:0]   repair_result;
    logic [8:0]   list_length;
    logic [3:0]   rows_free;
    logic [3:0]   columns_free;
    logic [3:0]   forced_column_count;
    logic [3:0]   forced_row_count;
    logic         forced_read_row;
    logic [2:0]   forced_read_index;
    logic [8:0]   forced_read_address;
    logic         list_read;
    logic [7:0]   list_address;
    logic [8:0]   list_row;
    logic [8:0]   list_column;
    logic         bist_enable;
    logic         bist_memory_enable;
    logic         bist_write;
    logic         bist_read;
    logic [8:0]   bist_address;
    logic         bist_data;
    logic         bist_check;
    logic         bist_expect;
    logic [7:0]   bank_mismatch;
    logic [2:0]   count_mismatch;
    logic         list_mismatch;

    // DUT
    ra_accum u_accum (.*);

    for (genvar b = 0; b < 8; b++) begin : g_slices
        ra_bank_slice u_slice (
            .clk                (clk),
            .rst_n              (rst_n),
            .soft_clear         (soft_clear),
            .test_mode          (1'b0),
            .access_read        (bank_read[b]),
            .access_write       (bank_write[b]),
            .access_address     (bank_address),
            .access_write_data  (bank_write_data),
            .access_write_mask  (bank_write_mask),
            .read_word          (bank_read_word[64*b +: 64]),
            .sweep_read         (sweep_read),
            .sweep_address      (sweep_address),
            .mask_load          (mask_load[b]),
            .mask_half          (mask_half),
            .mask_bits          (mask_bits),
            .row_has_fail       (row_has_fail[b]),
            .extract_clear      (extract_clear),
            .extract_load       (extract_load),
            .extract_take       (extract_take[b]),
            .extract_any        (extract_any[b]),
            .extract_many       (extract_many[b]),
            .extract_index      (extract_index[6*b +: 6]),
            .bist_enable        (bist_enable),
            .bist_memory_enable (bist_memory_enable),
            .bist_write         (bist_write),
            .bist_read          (bist_read),
            .bist_address       (bist_address),
            .bist_data          (bist_data),
            .bist_check         (bist_check),
            .bist_expect        (bist_expect),
            .bist_mismatch      (bank_mismatch[b])
        );
    end

    ra_counter u_counter (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_mode           (1'b0),
        .count_read          (count_read),
        .count_read_row      (count_read_row),
        .count_read_group    (count_read_group),
        .count_update        (count_update),
        .count_row           (count_row),
        .count_group         (count_group),
        .count_new           (count_new),
        .count_forward_row   (count_forward_row),
        .count_forward_group (count_forward_group),
        .count_clear         (count_clear),
        .count_clear_address (count_clear_address),
        .repair_row_read     (row_read),
        .repair_flag_write   (flag_write),
        .repair_row_address  (row_address),
        .repair_column_read  (column_read),
        .repair_column_group (column_group),
        .row_word            (row_word),
        .column_word         (column_word),
        .bist_enable         (bist_enable),
        .bist_memory_enable  (bist_memory_enable),
        .bist_write          (bist_write),
        .bist_read           (bist_read),
        .bist_address        (bist_address),
        .bist_data           (bist_data),
        .bist_check          (bist_check),
        .bist_expect         (bist_expect),
        .bist_mismatch       (count_mismatch)
    );

    ra_mustrepair u_mustrepair (
        .clk                 (clk),
        .rst_n               (rst_n),
        .soft_clear          (soft_clear),
        .start               (repair_start),
        .spare_rows          (spare_rows),
        .spare_columns       (spare_columns),
        .done                (repair_done),
        .result              (repair_result),
        .list_length         (list_length),
        .rows_free           (rows_free),
        .columns_free        (columns_free),
        .forced_column_count (forced_column_count),
        .forced_row_count    (forced_row_count),
        .forced_read_row     (forced_read_row),
        .forced_read_index   (forced_read_index),
        .forced_read_address (forced_read_address),
        .row_read            (row_read),
        .flag_write          (flag_write),
        .row_address         (row_address),
        .column_read         (column_read),
        .column_group        (column_group),
        .row_count           (row_word[7:0]),
        .column_word         (column_word),
        .mask_load           (mask_load),
        .mask_half           (mask_half),
        .mask_bits           (mask_bits),
        .sweep_read          (sweep_read),
        .sweep_address       (sweep_address),
        .row_has_fail        (row_has_fail),
        .extract_clear       (extract_clear),
        .extract_load        (extract_load),
        .extract_take        (extract_take),
        .extract_any         (extract_any),
        .extract_many        (extract_many),
        .extract_index       (extract_index),
        .list_write          (list_write),
        .list_write_address  (list_write_address),
        .list_write_row      (list_write_row),
        .list_write_column   (list_write_column)
    );

    ra_faillist u_faillist (
        .clk                (clk),
        .rst_n              (rst_n),
        .soft_clear         (soft_clear),
        .test_mode          (1'b0),
        .write              (list_write),
        .write_address      (list_write_address),
        .write_row          (list_write_row),
        .write_column       (list_write_column),
        .read               (list_read),
        .read_address       (list_address),
        .read_row           (list_row),
        .read_column        (list_column),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_read          (bist_read),
        .bist_address       (bist_address),
        .bist_data          (bist_data),
        .bist_check         (bist_check),
        .bist_expect        (bist_expect),
        .bist_mismatch      (list_mismatch)
    );

    // REFERENCE MODEL
    bit       map [512][512];
    int       row_total [512];
    int       column_total [512];
    int       errors = 0;
    bit       inject;

    function automatic void model_clear();
        for (int r = 0; r < 512; r++) begin
            row_total[r] = 0;
            column_total[r] = 0;
            for (int c = 0; c < 512; c++) begin
                map[r][c] = 1'b0;
            end
        end
    endfunction

    function automatic void model_word(int row, int col, logic [31:0] data);
        for (int i = 0; i < 32; i++) begin
            int c = 32 * col + i;
            if (data[i] && !map[row][c]) begin
                map[row][c] = 1'b1;
                if (row_total[row] < 255) row_total[row]++;
                if (column_total[c] < 15) column_total[c]++;
            end
        end
    endfunction

    // STIMULUS HELPERS
    int cycle = 0;

    always @(negedge clk) cycle <= cycle + 1;

    task automatic idle(int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    // Beats are presented only on even cycles, like the capture unit.
    task automatic send_word(int row, int col, logic [31:0] data, int gap);
        while (cycle % 2 != 0) @(posedge clk);
        repeat (2 * gap) @(posedge clk);
        #1;
        beat_valid = 1'b1;
        beat_fail  = 1'b1;
        beat_row   = 9'(row);
        beat_col   = 4'(col);
        beat_data  = data;
        @(posedge clk);
        #1;
        beat_valid = 1'b0;
        beat_fail  = 1'b0;
        beat_data  = $urandom;
        beat_row   = 9'($urandom);
        beat_col   = 4'($urandom);
        model_word(row, col, data);
    endtask

    task automatic run_clear();
        int timeout;
        @(posedge clk);
        #1 clear_start = 1'b1;
        @(posedge clk);
        #1 clear_start = 1'b0;
        timeout = 0;
        while (!clear_done && timeout < 600) begin
            @(posedge clk);
            timeout++;
        end
        if (!clear_done) begin
            $display("ERROR: clear did not finish");
            errors++;
        end
        idle(2);
        model_clear();
    endtask

    // MAP CHECK
    task automatic check_map(string label);
        int local_errors = 0;
        for (int r = 0; r < 512; r++) begin
            logic [15:0] row_entry;
            row_entry = u_counter.u_rows.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[r];
            if (row_entry[7:0] != 8'(row_total[r])) begin
                if (local_errors < 5) $display("ERROR %s: row %0d count %0d, model %0d", label, r, row_entry[7:0], row_total[r]);
                local_errors++;
            end
        end
        for (int b = 0; b < 8; b++) begin
            for (int r = 0; r < 512; r++) begin
                logic [63:0] word;
                case (b)
                    0: word = g_slices[0].u_slice.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[r];
                    1: word = g_slices[1].u_slice.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[r];
                    2: word = g_slices[2].u_slice.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[r];
                    3: word = g_slices[3].u_slice.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[r];
                    4: word = g_slices[4].u_slice.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[r];
                    5: word = g_slices[5].u_slice.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[r];
                    6: word = g_slices[6].u_slice.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[r];
                    default: word = g_slices[7].u_slice.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[r];
                endcase
                for (int i = 0; i < 64; i++) begin
                    if (word[i] != map[r][64*b+i]) begin
                        if (local_errors < 5) $display("ERROR %s: map bit row %0d column %0d is %0d", label, r, 64*b+i, word[i]);
                        local_errors++;
                    end
                end
            end
        end
        for (int g = 0; g < 16; g++) begin
            logic [63:0] low;
            logic [63:0] high;
            low  = u_counter.g_column_macros[0].u_columns.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[g];
            high = u_counter.g_column_macros[1].u_columns.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[g];
            for (int j = 0; j < 32; j++) begin
                logic [3:0] count;
                count = j < 16 ? low[4*j +: 4] : high[4*(j-16) +: 4];
                if (count != 4'(column_total[32*g+j])) begin
                    if (local_errors < 5) $display("ERROR %s: column %0d count %0d, model %0d", label, 32*g+j, count, column_total[32*g+j]);
                    local_errors++;
                end
            end
        end
        if (local_errors != 0) begin
            $display("ERROR %s: %0d mismatches in the map and counts", label, local_errors);
            errors++;
        end
    endtask

    // WORD STREAMS
    // Each word repeats the previous row, group or whole word with some
    // probability, so the three forwarding compares are hit alone and together.
    int last_row = 0;
    int last_col = 0;

    task automatic random_words(int count, int row_span, int density);
        for (int n = 0; n < count; n++) begin
            int row;
            int col;
            int pick;
            int gap;
            logic [31:0] data;
            pick = $urandom_range(0, 9);
            row  = $urandom_range(0, row_span - 1);
            col  = $urandom_range(0, 15);
            if (pick < 2) begin
                row = last_row;
            end else if (pick < 4) begin
                col = last_col;
            end else if (pick < 6) begin
                row = last_row;
                col = last_col;
            end
            data = 32'd0;
            for (int i = 0; i < 32; i++) begin
                if ($urandom_range(0, 99) < density) data[i] = 1'b1;
            end
            gap = $urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0;
            send_word(row, col, data, gap);
            last_row = row;
            last_col = col;
        end
        idle(8);
    endtask

    // MUST-REPAIR REFERENCE AND CHECK
    task automatic check_repair(int rows, int columns);
        int forced_columns [$];
        int forced_rows [$];
        bit column_forced [512];
        int list_rows [$];
        int list_columns [$];
        int expect_result;
        int expect_length;
        int bound;
        int timeout;

        forced_columns = {};
        forced_rows = {};
        list_rows = {};
        list_columns = {};
        for (int c = 0; c < 512; c++) begin
            column_forced[c] = column_total[c] > rows;
            if (column_forced[c]) forced_columns.push_back(c);
        end
        for (int r = 0; r < 512; r++) begin
            if (row_total[r] > columns) forced_rows.push_back(r);
        end
        expect_result = 0;
        if (forced_columns.size() > columns || forced_rows.size() > rows) begin
            expect_result = 1;
            expect_length = 0;
        end else begin
            bound = (rows - forced_rows.size()) * columns + (columns - forced_columns.size()) * rows;
            for (int r = 0; r < 512; r++) begin
                if (row_total[r] <= columns) begin
                    for (int c = 0; c < 512; c++) begin
                        if (map[r][c] && !column_forced[c]) begin
                            list_rows.push_back(r);
                            list_columns.push_back(c);
                        end
                    end
                end
            end
            expect_length = list_rows.size();
            if (expect_length > bound) begin
                expect_result = 2;
                expect_length = bound + 1;
            end
        end
        if (inject && expect_length > 0) expect_length--;

        spare_rows = 4'(rows);
        spare_columns = 4'(columns);
        @(posedge clk);
        #1 repair_start = 1'b1;
        @(posedge clk);
        #1 repair_start = 1'b0;
        timeout = 0;
        while (!repair_done && timeout < 5000) begin
            @(posedge clk);
            timeout++;
        end
        if (!repair_done) begin
            $display("ERROR: must-repair did not finish");
            errors++;
            return;
        end
        $display("must-repair R=%0d C=%0d: result %0d, N %0d, forced %0d columns %0d rows, %0d cycles",
                 rows, columns, repair_result, list_length, forced_column_count, forced_row_count, timeout);
        if (int'(repair_result) != expect_result || int'(list_length) != expect_length) begin
            $display("ERROR: result %0d length %0d, model %0d length %0d", repair_result, list_length, expect_result, expect_length);
            errors++;
        end
        @(posedge clk);
        if (expect_result != 1) begin
            if (int'(forced_column_count) != forced_columns.size() || int'(forced_row_count) != forced_rows.size()) begin
                $display("ERROR: forced counts %0d %0d, model %0d %0d", forced_column_count, forced_row_count,
                         forced_columns.size(), forced_rows.size());
                errors++;
            end
            if (int'(rows_free) != rows - forced_rows.size() || int'(columns_free) != columns - forced_columns.size()) begin
                $display("ERROR: free lines %0d %0d", rows_free, columns_free);
                errors++;
            end
            for (int i = 0; i < forced_columns.size() && i < 8; i++) begin
                #1 forced_read_row = 1'b0;
                forced_read_index = 3'(i);
                @(posedge clk);
                #1;
                if (int'(forced_read_address) != forced_columns[i]) begin
                    $display("ERROR: forced column %0d is %0d, model %0d", i, forced_read_address, forced_columns[i]);
                    errors++;
                end
            end
            for (int i = 0; i < forced_rows.size() && i < 8; i++) begin
                logic [15:0] row_entry;
                #1 forced_read_row = 1'b1;
                forced_read_index = 3'(i);
                @(posedge clk);
                #1;
                if (int'(forced_read_address) != forced_rows[i]) begin
                    $display("ERROR: forced row %0d is %0d, model %0d", i, forced_read_address, forced_rows[i]);
                    errors++;
                end
                row_entry = u_counter.u_rows.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[forced_rows[i]];
                if (!row_entry[8]) begin
                    $display("ERROR: forced row %0d has no flag", forced_rows[i]);
                    errors++;
                end
            end
        end
        if (expect_result == 0) begin
            for (int i = 0; i < expect_length; i++) begin
                @(posedge clk);
                #1 list_read = 1'b1;
                list_address = 8'(i);
                @(posedge clk);
                #1 list_read = 1'b0;
                @(posedge clk);
                #1;
                if (int'(list_row) != list_rows[i] || int'(list_column) != list_columns[i]) begin
                    $display("ERROR: list entry %0d is (%0d, %0d), model (%0d, %0d)", i, list_row, list_column,
                             list_rows[i], list_columns[i]);
                    errors++;
                end
            end
        end
    endtask

    // SMALL MAPS
    task automatic scatter(int count);
        for (int n = 0; n < count; n++) begin
            int row;
            int col;
            row = $urandom_range(0, 511);
            col = $urandom_range(0, 15);
            send_word(row, col, 32'd1 << $urandom_range(0, 31), $urandom_range(0, 1));
        end
    endtask

    task automatic dense_row(int row, int fails);
        for (int n = 0; n < fails; n++) begin
            int c;
            c = $urandom_range(0, 511);
            send_word(row, c / 32, 32'd1 << (c % 32), 0);
        end
    endtask

    task automatic dense_column(int column, int fails);
        for (int n = 0; n < fails; n++) begin
            send_word($urandom_range(0, 511), column / 32, 32'd1 << (column % 32), 0);
        end
    endtask

    // BIST COMPARE SITES
    task automatic bist_access(int address, bit write, bit value);
        #1;
        bist_memory_enable = 1'b1;
        bist_write = write;
        bist_read = !write;
        bist_address = 9'(address);
        bist_data = value;
        @(posedge clk);
        #1;
        bist_memory_enable = 1'b0;
        bist_write = 1'b0;
        bist_read = 1'b0;
    endtask

    task automatic check_bist();
        logic [11:0] seen;
        seen = '0;
        @(posedge clk);
        #1 bist_enable = 1'b1;
        @(posedge clk);
        for (int a = 0; a < 4; a++) begin
            bist_access(a, 1'b1, 1'b1);
        end
        // corrupt one bit of every macro at address 2
        g_slices[3].u_slice.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[2][17] = 1'b0;
        u_counter.u_rows.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[2][5] = 1'b0;
        u_counter.g_column_macros[1].u_columns.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[2][40] = 1'b0;
        u_faillist.u_list.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[2][3] = 1'b0;
        for (int a = 0; a < 4; a++) begin
            bist_access(a, 1'b0, 1'b0);
            @(posedge clk);
            #1 bist_check = 1'b1;
            bist_expect = 1'b1;
            @(posedge clk);
            #1 bist_check = 1'b0;
            // the compare sites register their mismatch
            if (a == 2) seen = {list_mismatch, count_mismatch, bank_mismatch};
            else if ({list_mismatch, count_mismatch, bank_mismatch} != 12'd0) begin
                $display("ERROR: BIST mismatch on a good word at %0d", a);
                errors++;
            end
        end
        if (seen != 12'b1101_0000_1000) begin
            $display("ERROR: BIST mismatches %b", seen);
            errors++;
        end
        #1 bist_enable = 1'b0;
        idle(3);
    endtask

    // MAIN
    initial begin
        int seed;
        inject = $test$plusargs("inject");
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        beat_valid = 1'b0;
        beat_fail = 1'b0;
        beat_data = '0;
        beat_row = '0;
        beat_col = '0;
        clear_start = 1'b0;
        repair_start = 1'b0;
        spare_rows = 4'd8;
        spare_columns = 4'd8;
        forced_read_row = 1'b0;
        forced_read_index = '0;
        list_read = 1'b0;
        list_address = '0;
        bist_enable = 1'b0;
        bist_memory_enable = 1'b0;
        bist_write = 1'b0;
        bist_read = 1'b0;
        bist_address = '0;
        bist_data = 1'b0;
        bist_check = 1'b0;
        bist_expect = 1'b0;
        idle(3);
        #1 rst_n = 1'b1;
        idle(2);

        // clear from the power-up contents
        run_clear();
        check_map("clear");

        // accumulation with collisions, then a second pass as with keep_map
        random_words(300, 8, 10);
        check_map("row collisions");
        random_words(300, 40, 10);
        check_map("group collisions");
        random_words(600, 512, 50);
        check_map("second pass");
        check_repair(8, 8);

        // saturation of row and column counts
        for (int n = 0; n < 20; n++) send_word(5, n % 16, 32'hFFFF_FFFF, 0);
        for (int n = 0; n < 20; n++) send_word(n, 3, 32'h0000_0001, 0);
        idle(8);
        check_map("saturation");
        run_clear();
        check_map("clear after use");

        // small maps for must-repair
        for (int region = 0; region < 14; region++) begin
            int rows;
            int columns;
            rows = $urandom_range(0, 8);
            columns = $urandom_range(0, 8);
            scatter($urandom_range(0, 40));
            for (int k = 0; k < $urandom_range(0, 3); k++) dense_row($urandom_range(0, 511), columns + 1 + $urandom_range(0, 3));
            for (int k = 0; k < $urandom_range(0, 3); k++) dense_column($urandom_range(0, 511), rows + 1 + $urandom_range(0, 2));
            idle(8);
            check_map("small map");
            check_repair(rows, columns);
            run_clear();
        end

        // list overflow with isolated fails, and a full list under the bound
        scatter(135);
        idle(8);
        check_repair(8, 8);
        check_repair(8, 8);
        run_clear();
        for (int n = 0; n < 10; n++) send_word(64 + n, n, 32'h0101_0101, 0);
        idle(8);
        check_repair(8, 8);
        run_clear();

        check_bist();

        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #20ms;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
