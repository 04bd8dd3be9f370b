// Forced lines and extraction of the remaining fails into the fail list.
module ra_mustrepair (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,
    input  logic [3:0]   spare_rows,
    input  logic [3:0]   spare_columns,
    output logic         done,
    output logic [1:0]   result,             // 0 list ready, 1 too many forced lines, 2 list too long
    output logic [8:0]   list_length,
    output logic [3:0]   rows_free,
    output logic [3:0]   columns_free,
    output logic [3:0]   forced_column_count,
    output logic [3:0]   forced_row_count,
    input  logic         forced_read_row,
    input  logic [2:0]   forced_read_index,
    output logic [8:0]   forced_read_address,

    // COUNTER
    output logic         row_read,
    output logic         flag_write,
    output logic [8:0]   row_address,
    output logic         column_read,
    output logic [3:0]   column_group,
    input  logic [7:0]   row_count,
    input  logic [127:0] column_word,

    // SLICES
    output logic [7:0]   mask_load,
    output logic         mask_half,
    output logic [31:0]  mask_bits,
    output logic         sweep_read,
    output logic [8:0]   sweep_address,
    input  logic [7:0]   row_has_fail,
    output logic         extract_clear,
    output logic         extract_load,
    output logic [7:0]   extract_take,
    input  logic [7:0]   extract_any,
    input  logic [7:0]   extract_many,
    input  logic [47:0]  extract_index,      // slice b in bits 6b+5:6b

    // FAIL LIST
    output logic         list_write,
    output logic [7:0]   list_write_address,
    output logic [8:0]   list_write_row,
    output logic [8:0]   list_write_column
);

    typedef enum logic [2:0] {
        IDLE,
        COLUMN_READ,
        COLUMN_WAIT,
        COLUMN_LOAD,
        COLUMN_RECORD,
        SWEEP,
        FLAGS,
        FINISH
    } state_t;

    state_t     state;
    logic [3:0] group;
    logic [8:0] forced_columns [8];
    logic [8:0] forced_rows [8];
    logic       unrepairable;       // more forced lines than spares
    logic       overflow;           // list longer than the bound
    logic [8:0] entries;

    // FORCED COLUMNS OF A GROUP
    logic [31:0] over;
    logic [31:0] pending;
    logic [31:0] pending_lowest;
    logic [4:0]  pending_index;

    for (genvar j = 0; j < 32; j++) begin : g_over
        assign over[j] = column_word[4*j+3:4*j] > spare_rows;
    end

    assign pending_lowest = pending & (~pending + 32'd1);

    always_comb begin
        pending_index = '0;
        for (int j = 0; j < 32; j++) begin
            if (pending_lowest[j]) begin
                pending_index = pending_index | 5'(j);
            end
        end
    end

    // SWEEP PIPELINE
    // A row is read in every cycle. A row that finds the extraction stage
    // still busy is dropped with the rows behind it and read again, which
    // keeps the registers beside the macros free of enables.
    logic       reading;
    logic [8:0] read_row;
    logic       fetched_valid;      // row in the macro outputs
    logic [8:0] fetched_row;
    logic       held_valid;         // row in the read registers
    logic [8:0] held_row;
    logic [8:0] extract_row;

    logic row_forced;
    logic row_work;

    assign row_forced = held_valid && row_count > {4'd0, spare_columns};
    assign row_work   = held_valid && !row_forced && (|row_has_fail) && !overflow;

    // LOWEST BANK
    logic [7:0] banks_below;
    logic [7:0] take;
    logic       taking;
    logic       more_after;
    logic       extract_free;
    logic       rewind;
    logic [2:0] take_bank;
    logic [5:0] take_index;

    assign banks_below[0] = 1'b0;

    for (genvar b = 1; b < 8; b++) begin : g_banks_below
        assign banks_below[b] = |extract_any[b-1:0];
    end

    assign take         = extract_any & ~banks_below;
    assign taking       = state == SWEEP && (|extract_any) && !overflow;
    assign more_after   = (|extract_many) || (|(extract_any & banks_below));
    assign extract_free = !taking || !more_after;
    assign rewind       = state == SWEEP && row_work && !extract_free;

    always_comb begin
        take_bank  = '0;
        take_index = '0;
        for (int b = 0; b < 8; b++) begin
            if (take[b]) begin
                take_bank  = take_bank | 3'(b);
                take_index = take_index | extract_index[6*b +: 6];
            end
        end
    end

    // BOUND
    logic [3:0] rows_left;
    logic [3:0] columns_left;
    logic [7:0] current_bound;

    assign rows_left     = spare_rows - forced_row_count;
    assign columns_left  = spare_columns - forced_column_count;
    assign current_bound = rows_left * spare_columns + columns_left * spare_rows;

    // SEQUENCE
    logic [3:0] flag_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state               <= IDLE;
            group               <= '0;
            pending             <= '0;
            forced_column_count <= '0;
            forced_row_count    <= '0;
            unrepairable        <= 1'b0;
            overflow            <= 1'b0;
            entries             <= '0;
            reading             <= 1'b0;
            read_row            <= '0;
            fetched_valid       <= 1'b0;
            fetched_row         <= '0;
            held_valid          <= 1'b0;
            held_row            <= '0;
            extract_row         <= '0;
            flag_index          <= '0;
            done                <= 1'b0;
            result              <= '0;
            list_length         <= '0;
            for (int i = 0; i < 8; i++) begin
                forced_columns[i] <= '0;
                forced_rows[i]    <= '0;
            end
        end else begin
            done <= 1'b0;

            case (state)
                IDLE: begin
                    if (start) begin
                        state               <= COLUMN_READ;
                        group               <= '0;
                        forced_column_count <= '0;
                        forced_row_count    <= '0;
                        unrepairable        <= 1'b0;
                        overflow            <= 1'b0;
                        entries             <= '0;
                    end
                end

                COLUMN_READ: begin
                    state <= COLUMN_WAIT;
                end

                COLUMN_WAIT: begin
                    state <= COLUMN_LOAD;
                end

                COLUMN_LOAD: begin
                    state   <= COLUMN_RECORD;
                    pending <= over;
                end

                COLUMN_RECORD: begin
                    if (pending != 32'd0) begin
                        if (forced_column_count == spare_columns) begin
                            unrepairable <= 1'b1;
                            state        <= FINISH;
                        end else begin
                            forced_columns[forced_column_count[2:0]] <= {group, pending_index};
                            forced_column_count <= forced_column_count + 4'd1;
                            pending             <= pending & ~pending_lowest;
                        end
                    end else if (group == 4'd15) begin
                        state         <= SWEEP;
                        reading       <= 1'b1;
                        read_row      <= '0;
                        fetched_valid <= 1'b0;
                        held_valid    <= 1'b0;
                    end else begin
                        group <= group + 4'd1;
                        state <= COLUMN_READ;
                    end
                end

                SWEEP: begin
                    // forced rows
                    if (row_forced) begin
                        if (forced_row_count == spare_rows) begin
                            unrepairable <= 1'b1;
                            state        <= FINISH;
                        end else begin
                            forced_rows[forced_row_count[2:0]] <= held_row;
                            forced_row_count <= forced_row_count + 4'd1;
                        end
                    end

                    // extraction
                    if (taking) begin
                        entries <= entries + 9'd1;
                        if (entries + 9'd1 > {1'b0, current_bound}) begin
                            overflow <= 1'b1;
                        end
                    end

                    if (row_work && extract_free) begin
                        extract_row <= held_row;
                    end

                    // reads
                    if (rewind) begin
                        reading       <= 1'b1;
                        read_row      <= held_row;
                        fetched_valid <= 1'b0;
                        held_valid    <= 1'b0;
                    end else begin
                        held_valid    <= fetched_valid;
                        held_row      <= fetched_row;
                        fetched_valid <= reading;
                        fetched_row   <= read_row;
                        if (reading) begin
                            read_row <= read_row + 9'd1;
                            reading  <= read_row != 9'd511;
                        end
                    end

                    if (!reading && !fetched_valid && !held_valid && !taking && !rewind) begin
                        state      <= FLAGS;
                        flag_index <= '0;
                    end
                end

                FLAGS: begin
                    if (flag_index == forced_row_count) begin
                        state <= FINISH;
                    end
                    flag_index <= flag_index + 4'd1;
                end

                FINISH: begin
                    state <= IDLE;
                    done  <= 1'b1;
                    if (unrepairable) begin
                        result      <= 2'd1;
                        list_length <= '0;
                    end else if (overflow || entries > {1'b0, current_bound}) begin
                        result      <= 2'd2;
                        list_length <= {1'b0, current_bound} + 9'd1;
                    end else begin
                        result      <= 2'd0;
                        list_length <= entries;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign rows_free           = rows_left;
    assign columns_free        = columns_left;
    assign forced_read_address = forced_read_row ? forced_rows[forced_read_index] : forced_columns[forced_read_index];

    // COUNTER AND SLICE ACCESS
    assign column_read   = state == COLUMN_READ;
    assign column_group  = group;
    assign sweep_read    = state == SWEEP && reading;
    assign sweep_address = read_row;
    assign row_read      = state == SWEEP && reading;
    assign flag_write    = state == FLAGS && flag_index != forced_row_count;
    assign row_address   = state == FLAGS ? forced_rows[flag_index[2:0]] : read_row;

    always_comb begin
        mask_load = '0;
        mask_load[group[3:1]] = state == COLUMN_LOAD;
    end

    assign mask_half     = group[0];
    assign mask_bits     = over;
    assign extract_clear = state != SWEEP || overflow;
    assign extract_load  = state == SWEEP && row_work && extract_free;
    assign extract_take  = taking ? take : 8'd0;

    // FAIL LIST WRITE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_write         <= 1'b0;
            list_write_address <= '0;
            list_write_row     <= '0;
            list_write_column  <= '0;
        end else begin
            list_write         <= taking;
            list_write_address <= entries[7:0];
            list_write_row     <= extract_row;
            list_write_column  <= {take_bank, take_index};
        end
    end

endmodule
