// Row and column fail counts with saturating update and forwarding.
module ra_counter (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    // ACCUMULATOR
    input  logic         count_read,
    input  logic [8:0]   count_read_row,
    input  logic [3:0]   count_read_group,
    input  logic         count_update,
    input  logic [8:0]   count_row,
    input  logic [3:0]   count_group,
    input  logic [31:0]  count_new,
    input  logic         count_forward_row,
    input  logic         count_forward_group,
    input  logic         count_clear,
    input  logic [8:0]   count_clear_address,

    // MUST-REPAIR
    input  logic         repair_row_read,
    input  logic         repair_flag_write,
    input  logic [8:0]   repair_row_address,
    input  logic         repair_column_read,
    input  logic [3:0]   repair_column_group,
    output logic [15:0]  row_word,
    output logic [127:0] column_word,

    // BIST
    input  logic         bist_enable,
    input  logic         bist_memory_enable,
    input  logic         bist_write,
    input  logic         bist_read,
    input  logic [8:0]   bist_address,
    input  logic         bist_data,
    input  logic         bist_check,
    input  logic         bist_expect,
    output logic [2:0]   bist_mismatch       // row macro, column macro 0, column macro 1
);

    // POPCOUNT
    logic [1:0] pair_sum [16];
    logic [2:0] quad_sum [8];
    logic [3:0] oct_sum [4];
    logic [4:0] half_sum [2];
    logic [5:0] new_count;

    for (genvar i = 0; i < 16; i++) begin : g_pairs
        assign pair_sum[i] = {1'b0, count_new[2*i]} + {1'b0, count_new[2*i+1]};
    end

    for (genvar i = 0; i < 8; i++) begin : g_quads
        assign quad_sum[i] = {1'b0, pair_sum[2*i]} + {1'b0, pair_sum[2*i+1]};
    end

    for (genvar i = 0; i < 4; i++) begin : g_octs
        assign oct_sum[i] = {1'b0, quad_sum[2*i]} + {1'b0, quad_sum[2*i+1]};
    end

    for (genvar i = 0; i < 2; i++) begin : g_halves
        assign half_sum[i] = {1'b0, oct_sum[2*i]} + {1'b0, oct_sum[2*i+1]};
    end

    assign new_count = {1'b0, half_sum[0]} + {1'b0, half_sum[1]};

    // ROW COUNT UPDATE
    // Only the word issued two cycles earlier can miss in the macro, so a
    // single set of last-written registers covers every collision. They are read
    // only after an update that a forward flag follows, so the soft reset
    // leaves them.
    logic [7:0] last_row_count;
    logic [7:0] old_row_count;
    logic [8:0] row_sum;
    logic [7:0] next_row_count;

    assign old_row_count  = count_forward_row ? last_row_count : row_word[7:0];
    assign row_sum        = {1'b0, old_row_count} + {3'b0, new_count};
    assign next_row_count = row_sum[8] ? 8'hFF : row_sum[7:0];

    // COLUMN COUNT UPDATE
    logic [127:0] last_column_counts;
    logic [127:0] old_column_counts;
    logic [127:0] next_column_counts;

    assign old_column_counts = count_forward_group ? last_column_counts : column_word;

    for (genvar j = 0; j < 32; j++) begin : g_columns
        logic [3:0] old_count;
        assign old_count = old_column_counts[4*j+3:4*j];
        assign next_column_counts[4*j+3:4*j] = (old_count == 4'hF) ? 4'hF : old_count + {3'b0, count_new[j]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_row_count     <= '0;
            last_column_counts <= '0;
        end else if (count_update) begin
            last_row_count     <= next_row_count;
            last_column_counts <= next_column_counts;
        end
    end

    // ROW MACRO
    logic        row_access;
    logic        row_write;
    logic [8:0]  row_address;
    logic [15:0] row_write_data;
    logic [15:0] row_write_mask;
    logic [15:0] row_read_data;

    assign row_write  = count_update | count_clear | repair_flag_write;
    assign row_access = row_write | count_read | repair_row_read;

    always_comb begin
        if (count_clear) begin
            row_address    = count_clear_address;
            row_write_data = 16'h0000;
            row_write_mask = 16'hFFFF;
        end else if (count_update) begin
            row_address    = count_row;
            row_write_data = {8'h00, next_row_count};
            row_write_mask = 16'h00FF;
        end else if (count_read) begin
            row_address    = count_read_row;
            row_write_data = {8'h00, next_row_count};
            row_write_mask = 16'h00FF;
        end else begin
            row_address    = repair_row_address;
            row_write_data = 16'h0100;
            row_write_mask = 16'h0100;
        end
    end

    ra_sram_512x16 u_rows (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .memory_enable      (row_access),
        .write_enable       (row_write),
        .read_enable        (count_read | repair_row_read),
        .address            (row_address),
        .write_data         (row_write_data),
        .write_mask         (row_write_mask),
        .read_data          (row_read_data),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable),
        .bist_write_enable  (bist_write),
        .bist_read_enable   (bist_read),
        .bist_address       (bist_address),
        .bist_write_data    ({16{bist_data}})
    );

    // COLUMN MACROS
    // Macro 0 holds columns 0 to 15 of a group and macro 1 columns 16 to 31,
    // four bits each. Only the first 16 words are used.
    logic        clear_columns;
    logic        column_access;
    logic        column_write;
    logic [3:0]  column_address;
    logic [63:0] column_write_data [2];
    logic [63:0] column_read_data [2];
    logic        bist_column_range;

    assign clear_columns = count_clear & (count_clear_address[8:4] == 5'd0);
    assign column_write  = count_update | clear_columns;
    assign column_access = column_write | count_read | repair_column_read;

    always_comb begin
        if (count_clear) begin
            column_address = count_clear_address[3:0];
        end else if (count_update) begin
            column_address = count_group;
        end else if (count_read) begin
            column_address = count_read_group;
        end else begin
            column_address = repair_column_group;
        end
    end

    assign column_write_data[0] = count_clear ? 64'd0 : next_column_counts[63:0];
    assign column_write_data[1] = count_clear ? 64'd0 : next_column_counts[127:64];
    assign bist_column_range    = bist_address[8:6] == 3'd0;

    for (genvar m = 0; m < 2; m++) begin : g_column_macros
        ra_sram_64x64 u_columns (
            .clk                (clk),
            .rst_n              (rst_n),
            .test_mode          (test_mode),
            .memory_enable      (column_access),
            .write_enable       (column_write),
            .read_enable        (count_read | repair_column_read),
            .address            ({2'b00, column_address}),
            .write_data         (column_write_data[m]),
            .write_mask         ({64{1'b1}}),
            .read_data          (column_read_data[m]),
            .bist_enable        (bist_enable),
            .bist_memory_enable (bist_memory_enable & bist_column_range),
            .bist_write_enable  (bist_write),
            .bist_read_enable   (bist_read),
            .bist_address       (bist_address[5:0]),
            .bist_write_data    ({64{bist_data}})
        );
    end

    // READ REGISTERS
    // The macros keep their outputs until the next read, so these registers
    // hold a word through the update two cycles after its read.
    // They follow the macros in every cycle, so the soft reset leaves them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_word    <= '0;
            column_word <= '0;
        end else begin
            row_word    <= row_read_data;
            column_word <= {column_read_data[1], column_read_data[0]};
        end
    end

    // BIST COMPARE
    // The range condition is delayed to meet bist_check, and the mismatch is
    // registered at the site, so it reaches ra_mbist one cycle after bist_check.
    logic [1:0] column_range_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_range_delay <= '0;
        end else begin
            column_range_delay <= {column_range_delay[0], bist_column_range};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_mismatch <= '0;
        end else begin
            bist_mismatch[0] <= bist_check & (row_word != {16{bist_expect}});
            bist_mismatch[1] <= bist_check & column_range_delay[1] & (column_word[63:0] != {64{bist_expect}});
            bist_mismatch[2] <= bist_check & column_range_delay[1] & (column_word[127:64] != {64{bist_expect}});
        end
    end

endmodule
