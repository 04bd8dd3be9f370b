// Accumulator pipeline that ORs fail words into the map, and the map clear.
module ra_accum (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         soft_clear,

    // BEATS
    input  logic         beat_valid,
    input  logic         beat_fail,
    input  logic [31:0]  beat_data,
    input  logic [8:0]   beat_row,
    input  logic [3:0]   beat_col,
    output logic         busy,

    // CLEAR
    input  logic         clear_start,
    output logic         clear_done,

    // BANKS
    output logic [7:0]   bank_read,
    output logic [7:0]   bank_write,
    output logic [8:0]   bank_address,
    output logic         bank_write_data,
    output logic [63:0]  bank_write_mask,
    input  logic [511:0] bank_read_word,     // slice b in bits 64b+63:64b

    // COUNTER
    output logic         count_read,
    output logic [8:0]   count_read_row,
    output logic [3:0]   count_read_group,
    output logic         count_update,
    output logic [8:0]   count_row,
    output logic [3:0]   count_group,
    output logic [31:0]  count_new,
    output logic         count_forward_row,
    output logic         count_forward_group,
    output logic         count_clear,
    output logic [8:0]   count_clear_address
);

    // ISSUE
    // The beat register in the capture unit is the issue stage, and the reads
    // go out from it directly.
    logic issue;

    assign issue = beat_valid & beat_fail;

    // PIPELINE STAGES
    logic        stage1_valid;
    logic [8:0]  stage1_row;
    logic [3:0]  stage1_col;
    logic [31:0] stage1_data;
    logic        stage2_valid;
    logic [8:0]  stage2_row;
    logic [3:0]  stage2_col;
    logic [31:0] stage2_data;
    logic        stage2_row_hit;
    logic        stage2_group_hit;
    logic [31:0] stage2_forward;        // bits of the word two ahead, when it is the same word
    logic [15:0] stage2_select;         // one-hot bank and half, for data bits 15:0
    logic [15:0] stage2_select_n;       // inverted copy, for data bits 31:16
    logic        stage3_valid;
    logic [8:0]  stage3_row;
    logic [3:0]  stage3_col;
    logic [31:0] stage3_data;
    logic [31:0] stage3_new;
    logic        stage3_forward_row;
    logic        stage3_forward_group;

    // OLD BITS OF THE WORD
    // The word in stage 3 reaches stage 4 when this word reaches stage 2, and
    // its writes land one cycle after this word's read. The compares against
    // it are made one stage early, between stages 1 and 3. A row hit and a
    // group hit are each possible without the other, so they are kept apart.
    logic [15:0] stage1_select;
    logic        row_match;
    logic        group_match;
    logic [31:0] selected_half;
    logic [31:0] old_bits;

    always_comb begin
        stage1_select = '0;
        stage1_select[stage1_col] = 1'b1;
    end

    assign row_match   = stage3_valid && stage1_row == stage3_row;
    assign group_match = stage3_valid && stage1_col == stage3_col;

    // The word select is spread over two registers of 16 loads each. The
    // second copy is held inverted, because yosys merges identical flops.
    always_comb begin
        selected_half = '0;
        for (int word = 0; word < 16; word++) begin
            selected_half[15:0]  = selected_half[15:0] | (bank_read_word[32*word +: 16] & {16{stage2_select[word]}});
            selected_half[31:16] = selected_half[31:16] | (bank_read_word[32*word+16 +: 16] & {16{!stage2_select_n[word]}});
        end
    end

    assign old_bits = selected_half | stage2_forward;

    // The soft reset clears the valid flags alone, since every payload
    // register loads in every cycle and is read only under its flag.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else if (soft_clear) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else begin
            stage1_valid <= issue;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_row           <= '0;
            stage1_col           <= '0;
            stage1_data          <= '0;
            stage2_row           <= '0;
            stage2_col           <= '0;
            stage2_data          <= '0;
            stage2_row_hit       <= 1'b0;
            stage2_group_hit     <= 1'b0;
            stage2_forward       <= '0;
            stage2_select        <= '0;
            stage2_select_n      <= '1;
            stage3_row           <= '0;
            stage3_col           <= '0;
            stage3_data          <= '0;
            stage3_new           <= '0;
            stage3_forward_row   <= 1'b0;
            stage3_forward_group <= 1'b0;
        end else begin
            stage1_row           <= beat_row;
            stage1_col           <= beat_col;
            stage1_data          <= beat_data;
            stage2_row           <= stage1_row;
            stage2_col           <= stage1_col;
            stage2_data          <= stage1_data;
            stage2_row_hit       <= row_match;
            stage2_group_hit     <= group_match;
            stage2_forward       <= row_match && group_match ? stage3_data : 32'd0;
            stage2_select        <= stage1_select;
            stage2_select_n      <= ~stage1_select;
            stage3_row           <= stage2_row;
            stage3_col           <= stage2_col;
            stage3_data          <= stage2_data;
            stage3_new           <= stage2_data & ~old_bits;
            stage3_forward_row   <= stage2_row_hit;
            stage3_forward_group <= stage2_group_hit;
        end
    end

    assign busy = stage1_valid | stage2_valid | stage3_valid;

    // CLEAR SEQUENCE
    logic       clearing;
    logic       clearing_next;
    logic [8:0] clear_address;

    assign clearing_next = clear_start || (clearing && clear_address != 9'd511);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing      <= 1'b0;
            clear_address <= '0;
            clear_done    <= 1'b0;
        end else if (soft_clear) begin
            clearing      <= 1'b0;
            clear_address <= '0;
            clear_done    <= 1'b0;
        end else begin
            clear_done <= clearing && clear_address == 9'd511;
            clearing   <= clearing_next;
            if (clear_start) begin
                clear_address <= '0;
            end else if (clearing) begin
                clear_address <= clear_address + 9'd1;
            end
        end
    end

    // BANK ACCESS
    // Reads fall on one parity of the pop phase and writes on the other, so a
    // bank never sees both in one cycle. The write enables, mask and data are
    // registered from stage 2 and the next clear state, because each of them
    // goes to all eight banks.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_write <= '0;
        end else if (soft_clear) begin
            bank_write <= '0;
        end else if (clearing_next) begin
            bank_write <= '1;
        end else begin
            bank_write                  <= '0;
            bank_write[stage2_col[3:1]] <= stage2_valid;
        end
    end

    // Mask and data matter only with a write enable, so the soft reset
    // leaves them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_write_data <= 1'b1;
            bank_write_mask <= '0;
        end else if (clearing_next) begin
            bank_write_data <= 1'b0;
            bank_write_mask <= '1;
        end else begin
            bank_write_data <= 1'b1;
            bank_write_mask <= stage2_col[0] ? {stage2_data, 32'd0} : {32'd0, stage2_data};
        end
    end

    always_comb begin
        bank_read                = '0;
        bank_read[beat_col[3:1]] = issue;
        if (clearing) begin
            bank_address = clear_address;
        end else if (stage3_valid) begin
            bank_address = stage3_row;
        end else begin
            bank_address = beat_row;
        end
    end

    // COUNTER ACCESS
    assign count_read          = issue;
    assign count_read_row      = beat_row;
    assign count_read_group    = beat_col;
    assign count_update        = stage3_valid;
    assign count_row           = stage3_row;
    assign count_group         = stage3_col;
    assign count_new           = stage3_new;
    assign count_forward_row   = stage3_forward_row;
    assign count_forward_group = stage3_forward_group;
    assign count_clear         = clearing;
    assign count_clear_address = clear_address;

    // PIPELINE CHECKS
    // A word popped at edge 0 is issued in the cycle after it and written at
    // edge 4, so its writes must be on the pins two cycles after the issue.
    logic [2:0] issue_age;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_age <= '0;
        end else if (soft_clear) begin
            issue_age <= '0;
        end else begin
            issue_age <= {issue_age[1:0], issue};
            assert (!(issue && stage3_valid));
            assert (!(clearing && (issue || busy)));
            if (issue_age[2]) begin
                assert (count_update && bank_write != 8'd0);
            end
        end
    end

endmodule
