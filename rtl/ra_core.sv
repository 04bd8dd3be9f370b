// Core of the redundancy analyzer: capture, map, analysis, search and control.
module ra_core #(
    parameter int LANES = 4
) (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        fail_clk,
    input  logic [31:0] fail_data,
    input  logic [8:0]  fail_row,
    input  logic [3:0]  fail_col,
    input  logic        fail_valid,
    input  logic        fail_end,
    input  logic        spi_cs_n,
    input  logic        spi_sclk,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        res_clk,
    output logic [7:0]  res_data,
    output logic        res_valid,
    input  logic        test_mode,
    input  logic        bist_mode,
    output logic        bist_done,
    output logic        bist_fail
);

    // CLOCKS AND RESETS
    logic fail_domain_clk;
    logic spi_domain_clk;
    logic core_hard_rst_n;
    logic fail_rst_n;
    logic spi_rst_n;
    logic bist_mode_sync;
    logic res_phase;
    logic soft_reset;
    logic soft_clear;
    logic soft_clear_next;

    ra_clock_reset u_clock_reset (
        .core_clk        (core_clk),
        .fail_clk        (fail_clk),
        .spi_sclk        (spi_sclk),
        .rst_n           (rst_n),
        .spi_cs_n        (spi_cs_n),
        .test_mode       (test_mode),
        .bist_mode       (bist_mode),
        .soft_reset      (soft_reset),
        .soft_clear      (soft_clear),
        .soft_clear_next (soft_clear_next),
        .fail_domain_clk (fail_domain_clk),
        .spi_domain_clk  (spi_domain_clk),
        .core_hard_rst_n (core_hard_rst_n),
        .fail_rst_n      (fail_rst_n),
        .spi_rst_n       (spi_rst_n),
        .bist_mode_sync  (bist_mode_sync),
        .res_clk         (res_clk),
        .res_phase       (res_phase)
    );

    // SOFT CLEAR COPIES
    // Each unit, bank slice and lane registers the clear for itself from
    // soft_clear_next, so that the copies act on the same edge as soft_clear
    // and no one flop drives every core register.
    localparam int CLEAR_REGS       = 0;
    localparam int CLEAR_PHASE      = 1;
    localparam int CLEAR_MBIST      = 2;
    localparam int CLEAR_ACCUM      = 3;
    localparam int CLEAR_MUSTREPAIR = 4;
    localparam int CLEAR_FAILLIST   = 5;
    localparam int CLEAR_SEARCH     = 6;
    localparam int CLEAR_RESULT     = 7;
    localparam int CLEAR_SLICES     = 8;
    localparam int CLEAR_LANES      = 16;
    localparam int CLEAR_COPIES     = CLEAR_LANES + LANES;

    logic [CLEAR_COPIES-1:0] clear_copy;

    for (genvar copy = 0; copy < CLEAR_COPIES; copy++) begin : g_clear_copy
        always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
            if (!core_hard_rst_n) begin
                clear_copy[copy] <= 1'b0;
            end else begin
                clear_copy[copy] <= soft_clear_next;
            end
        end
    end

    // CAPTURE
    logic        accept;
    logic        beat_valid;
    logic        beat_fail;
    logic        beat_end;
    logic [31:0] beat_data;
    logic [8:0]  beat_row;
    logic [3:0]  beat_col;
    logic        drop;

    ra_capture u_capture (
        .fail_clk        (fail_domain_clk),
        .fail_rst_n      (fail_rst_n),
        .fail_data       (fail_data),
        .fail_row        (fail_row),
        .fail_col        (fail_col),
        .fail_valid      (fail_valid),
        .fail_end        (fail_end),
        .core_clk        (core_clk),
        .core_hard_rst_n (core_hard_rst_n),
        .accept          (accept),
        .beat_valid      (beat_valid),
        .beat_fail       (beat_fail),
        .beat_end        (beat_end),
        .beat_data       (beat_data),
        .beat_row        (beat_row),
        .beat_col        (beat_col),
        .drop            (drop)
    );

    // REGISTERS
    logic [7:0]   register_address;
    logic         register_write;
    logic [31:0]  register_write_data;
    logic [31:0]  register_read_data;
    logic         keep_map;
    logic [3:0]   spare_rows;
    logic [3:0]   spare_columns;
    logic [15:0]  budget;
    logic         dropped;
    logic [2:0]   phase;
    logic         map_ready;
    logic         result_sent;
    logic [7:0]   region;
    logic [2:0]   outcome;
    logic         region_dropped;
    logic [4:0]   line_count;
    logic [8:0]   report_list_length;
    logic [2:0]   subtree;
    logic [15:0]  nodes;
    logic [159:0] lines;
    logic         bist_result_done;
    logic         bist_result_fail;
    logic [11:0]  bist_fail_mask;
    logic [31:0]  log_read_data;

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
        .register_read_data  (register_read_data),
        .log_read_data       (log_read_data)
    );

    ra_regs #(
        .LANES (LANES)
    ) u_regs (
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
        .soft_clear          (clear_copy[CLEAR_REGS]),
        .dropped             (dropped),
        .phase               (phase),
        .map_ready           (map_ready),
        .drop                (drop),
        .record_sent         (result_sent),
        .outcome             (outcome),
        .line_count          (line_count),
        .list_length         (report_list_length),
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

    // PHASE SEQUENCER
    logic        clear_start;
    logic        clear_done;
    logic        accum_busy;
    logic        mustrepair_start;
    logic [3:0]  region_spare_rows;
    logic [3:0]  region_spare_columns;
    logic        mustrepair_done;
    logic [1:0]  mustrepair_result;
    logic [8:0]  list_length;
    logic [3:0]  rows_free;
    logic [3:0]  columns_free;
    logic [3:0]  forced_column_count;
    logic [3:0]  forced_row_count;
    logic        forced_read_row;
    logic [2:0]  forced_read_index;
    logic [8:0]  forced_read_address;
    logic        search_start;
    logic [15:0] region_budget;
    logic        search_done;
    logic [1:0]  search_result;
    logic [2:0]  search_subtree;
    logic [15:0] search_nodes;
    logic [4:0]  search_line_count;
    logic [3:0]  search_line_index;
    logic        search_line_column;
    logic [8:0]  search_line_address;
    logic        line_write;
    logic [3:0]  line_index;
    logic [9:0]  line_value;
    logic        result_start;
    logic        result_done;
    logic        mbist_start;
    logic        mbist_stop;
    logic        mbist_done;

    ra_phase u_phase (
        .clk                  (core_clk),
        .rst_n                (core_hard_rst_n),
        .soft_clear           (clear_copy[CLEAR_PHASE]),
        .accept               (accept),
        .beat_valid           (beat_valid),
        .beat_fail            (beat_fail),
        .beat_end             (beat_end),
        .keep_map             (keep_map),
        .spare_rows           (spare_rows),
        .spare_columns        (spare_columns),
        .budget               (budget),
        .dropped              (dropped),
        .bist_mode            (bist_mode_sync),
        .phase                (phase),
        .map_ready            (map_ready),
        .clear_start          (clear_start),
        .clear_done           (clear_done),
        .accum_busy           (accum_busy),
        .mustrepair_start     (mustrepair_start),
        .region_spare_rows    (region_spare_rows),
        .region_spare_columns (region_spare_columns),
        .mustrepair_done      (mustrepair_done),
        .mustrepair_result    (mustrepair_result),
        .list_length          (list_length),
        .forced_column_count  (forced_column_count),
        .forced_row_count     (forced_row_count),
        .forced_read_row      (forced_read_row),
        .forced_read_index    (forced_read_index),
        .forced_read_address  (forced_read_address),
        .search_start         (search_start),
        .region_budget        (region_budget),
        .search_done          (search_done),
        .search_result        (search_result),
        .search_subtree       (search_subtree),
        .search_nodes         (search_nodes),
        .search_line_count    (search_line_count),
        .search_line_index    (search_line_index),
        .search_line_column   (search_line_column),
        .search_line_address  (search_line_address),
        .line_write           (line_write),
        .line_index           (line_index),
        .line_value           (line_value),
        .result_start         (result_start),
        .result_done          (result_done),
        .region               (region),
        .outcome              (outcome),
        .region_dropped       (region_dropped),
        .line_count           (line_count),
        .report_list_length   (report_list_length),
        .subtree              (subtree),
        .nodes                (nodes),
        .mbist_start          (mbist_start),
        .mbist_stop           (mbist_stop),
        .mbist_done           (mbist_done)
    );

    // MEMORY BIST
    logic        bist_enable;
    logic        bist_memory_enable;
    logic        bist_write;
    logic        bist_read;
    logic [8:0]  bist_address;
    logic        bist_data;
    logic        bist_check;
    logic        bist_expect;
    logic [11:0] bist_mismatch;
    logic [11:0] mismatch_seen;

    ra_mbist u_mbist (
        .clk                (core_clk),
        .rst_n              (core_hard_rst_n),
        .soft_clear         (clear_copy[CLEAR_MBIST]),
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
        .mismatch_seen      (mismatch_seen),
        .bist_done          (bist_done),
        .bist_fail          (bist_fail),
        .bist_result_done   (bist_result_done),
        .bist_result_fail   (bist_result_fail),
        .bist_fail_mask     (bist_fail_mask)
    );

    // BIST FAILURE LOG
    ra_bist_log u_bist_log (
        .clk              (core_clk),
        .rst_n            (core_hard_rst_n),
        .bist_enable      (bist_enable),
        .bist_check       (bist_check),
        .mismatch_seen    (mismatch_seen),
        .register_address (register_address),
        .log_read_data    (log_read_data)
    );

    // ACCUMULATOR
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

    ra_accum u_accum (
        .clk                 (core_clk),
        .rst_n               (core_hard_rst_n),
        .soft_clear          (clear_copy[CLEAR_ACCUM]),
        .beat_valid          (beat_valid),
        .beat_fail           (beat_fail),
        .beat_data           (beat_data),
        .beat_row            (beat_row),
        .beat_col            (beat_col),
        .busy                (accum_busy),
        .clear_start         (clear_start),
        .clear_done          (clear_done),
        .bank_read           (bank_read),
        .bank_write          (bank_write),
        .bank_address        (bank_address),
        .bank_write_data     (bank_write_data),
        .bank_write_mask     (bank_write_mask),
        .bank_read_word      (bank_read_word),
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
        .count_clear_address (count_clear_address)
    );

    // MUST-REPAIR
    logic         repair_row_read;
    logic         repair_flag_write;
    logic [8:0]   repair_row_address;
    logic         repair_column_read;
    logic [3:0]   repair_column_group;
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

    ra_mustrepair u_mustrepair (
        .clk                 (core_clk),
        .rst_n               (core_hard_rst_n),
        .soft_clear          (clear_copy[CLEAR_MUSTREPAIR]),
        .start               (mustrepair_start),
        .spare_rows          (region_spare_rows),
        .spare_columns       (region_spare_columns),
        .done                (mustrepair_done),
        .result              (mustrepair_result),
        .list_length         (list_length),
        .rows_free           (rows_free),
        .columns_free        (columns_free),
        .forced_column_count (forced_column_count),
        .forced_row_count    (forced_row_count),
        .forced_read_row     (forced_read_row),
        .forced_read_index   (forced_read_index),
        .forced_read_address (forced_read_address),
        .row_read            (repair_row_read),
        .flag_write          (repair_flag_write),
        .row_address         (repair_row_address),
        .column_read         (repair_column_read),
        .column_group        (repair_column_group),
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

    // COUNTER
    ra_counter u_counter (
        .clk                 (core_clk),
        .rst_n               (core_hard_rst_n),
        .test_mode           (test_mode),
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
        .repair_row_read     (repair_row_read),
        .repair_flag_write   (repair_flag_write),
        .repair_row_address  (repair_row_address),
        .repair_column_read  (repair_column_read),
        .repair_column_group (repair_column_group),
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
        .bist_mismatch       (bist_mismatch[10:8])
    );

    // BANK SLICES
    for (genvar bank = 0; bank < 8; bank++) begin : g_slice
        ra_bank_slice u_slice (
            .clk                (core_clk),
            .rst_n              (core_hard_rst_n),
            .soft_clear         (clear_copy[CLEAR_SLICES + bank]),
            .test_mode          (test_mode),
            .access_read        (bank_read[bank]),
            .access_write       (bank_write[bank]),
            .access_address     (bank_address),
            .access_write_data  (bank_write_data),
            .access_write_mask  (bank_write_mask),
            .read_word          (bank_read_word[64*bank +: 64]),
            .sweep_read         (sweep_read),
            .sweep_address      (sweep_address),
            .mask_load          (mask_load[bank]),
            .mask_half          (mask_half),
            .mask_bits          (mask_bits),
            .row_has_fail       (row_has_fail[bank]),
            .extract_clear      (extract_clear),
            .extract_load       (extract_load),
            .extract_take       (extract_take[bank]),
            .extract_any        (extract_any[bank]),
            .extract_many       (extract_many[bank]),
            .extract_index      (extract_index[6*bank +: 6]),
            .bist_enable        (bist_enable),
            .bist_memory_enable (bist_memory_enable),
            .bist_write         (bist_write),
            .bist_read          (bist_read),
            .bist_address       (bist_address),
            .bist_data          (bist_data),
            .bist_check         (bist_check),
            .bist_expect        (bist_expect),
            .bist_mismatch      (bist_mismatch[bank])
        );
    end

    // FAIL LIST
    logic       list_read;
    logic [7:0] list_address;
    logic [8:0] list_row;
    logic [8:0] list_column;

    ra_faillist u_faillist (
        .clk                (core_clk),
        .rst_n              (core_hard_rst_n),
        .soft_clear         (clear_copy[CLEAR_FAILLIST]),
        .test_mode          (test_mode),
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
        .bist_mismatch      (bist_mismatch[11])
    );

    // SEARCH
    ra_search #(
        .LANES (LANES)
    ) u_search (
        .clk          (core_clk),
        .rst_n        (core_hard_rst_n),
        .soft_clear   (clear_copy[CLEAR_SEARCH]),
        .lane_clear   (clear_copy[CLEAR_LANES +: LANES]),
        .test_mode    (test_mode),
        .start        (search_start),
        .list_length  (list_length),
        .rows_free    (rows_free),
        .columns_free (columns_free),
        .budget       (region_budget),
        .list_read    (list_read),
        .list_address (list_address),
        .list_row     (list_row),
        .list_column  (list_column),
        .done         (search_done),
        .result       (search_result),
        .subtree      (search_subtree),
        .nodes        (search_nodes),
        .line_count   (search_line_count),
        .line_index   (search_line_index),
        .line_column  (search_line_column),
        .line_address (search_line_address)
    );

    // RESULT BUS
    ra_result u_result (
        .clk        (core_clk),
        .rst_n      (core_hard_rst_n),
        .soft_clear (clear_copy[CLEAR_RESULT]),
        .res_phase  (res_phase),
        .line_write (line_write),
        .line_index (line_index),
        .line_value (line_value),
        .start      (result_start),
        .region     (region),
        .outcome    (outcome),
        .dropped    (region_dropped),
        .line_count (line_count),
        .sent       (result_sent),
        .done       (result_done),
        .lines      (lines),
        .res_data   (res_data),
        .res_valid  (res_valid)
    );

endmodule
