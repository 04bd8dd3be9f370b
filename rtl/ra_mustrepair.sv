// Forced lines and extraction of the remaining fails into the fail list.
module ra_mustrepair (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         soft_clear,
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

    typedef enum logic [3:0] {
        IDLE,
        COLUMN_READ,
        COLUMN_WAIT,
        COLUMN_LOAD,
        COLUMN_RECORD,
        ROW_SCAN,
        SWEEP,
        FLAGS,
        FINISH
    } state_t;

    state_t     state;
    logic [3:0] row_spares;
    logic [3:0] column_spares;
    logic [3:0] group;
    logic [8:0] forced_columns [8];
    logic [8:0] forced_rows [8];
    logic [7:0] forced_row_valid;
    logic       unrepairable;       // more forced lines than spares
    logic       overflow;           // list longer than the bound
    logic [8:0] entries;
    logic [7:0] bound;

    // FORCED COLUMNS OF A GROUP
    logic [31:0] over;
    logic [31:0] pending;
    logic [31:0] pending_prefix [6];
    logic [31:0] pending_below;         // set where a lower bit of pending is set
    logic [31:0] pending_lowest;
    logic [4:0]  pending_index;

    for (genvar j = 0; j < 32; j++) begin : g_over
        assign over[j] = column_word[4*j+3:4*j] > row_spares;
    end

    assign pending_prefix[0] = {pending[30:0], 1'b0};

    for (genvar level = 0; level < 5; level++) begin : g_pending_prefix
        localparam int SPAN = 1 << level;
        assign pending_prefix[level+1] = pending_prefix[level] | {pending_prefix[level][31-SPAN:0], {SPAN{1'b0}}};
    end

    assign pending_below  = pending_prefix[5];
    assign pending_lowest = pending & ~pending_below;

    always_comb begin
        pending_index = '0;
        for (int j = 0; j < 32; j++) begin
            if (pending_lowest[j]) begin
                pending_index = pending_index | 5'(j);
            end
        end
    end

    // READ PIPELINE
    // The row scan reads the row counts and the sweep reads the banks, one
    // row per cycle, through the same address and valid registers.
    logic       reading;
    logic [8:0] read_row;
    logic       read_forced;
    logic       fetched_valid;      // row in the macro outputs
    logic [8:0] fetched_row;
    logic       fetched_forced;
    logic       held_valid;         // row count in the read register
    logic [8:0] held_row;
    logic       found_valid;        // row count above the spare columns
    logic [8:0] found_row;

    always_comb begin
        read_forced = 1'b0;
        for (int i = 0; i < 8; i++) begin
            if (forced_row_valid[i] && forced_rows[i] == read_row) begin
                read_forced = 1'b1;
            end
        end
    end

    // LOWEST BANK
    // The slice flags and indices are registers in the slices and are valid
    // in every cycle in which no take or load is applied there. A take is
    // chosen in such a cycle and applied in the next, so a row is extracted
    // at one fail every two cycles. While a load is applied, the row in the
    // read registers tells whether the slices stay empty, so rows without
    // fails pass at one per cycle.
    logic       load_pending;
    logic       take_pending;
    logic       last_pending;       // the take being applied empties the slices
    logic       flags_valid;
    logic [7:0] banks_prefix [4];
    logic [7:0] banks_below;
    logic [7:0] take;
    logic       single;             // exactly one fail left in all slices
    logic       taking;
    logic       free;               // the slices are empty once this cycle is applied
    logic       fetch_work;
    logic       load;
    logic       rewind;
    logic [2:0] take_bank;
    logic [5:0] take_index;

    assign banks_prefix[0] = {extract_any[6:0], 1'b0};

    for (genvar level = 0; level < 3; level++) begin : g_banks_prefix
        localparam int SPAN = 1 << level;
        assign banks_prefix[level+1] = banks_prefix[level] | {banks_prefix[level][7-SPAN:0], {SPAN{1'b0}}};
    end

    assign banks_below = banks_prefix[3];

    assign flags_valid = !load_pending && !take_pending;
    assign take        = extract_any & ~banks_below;
    assign single      = (|extract_any) && !(|extract_many) && !(|(extract_any & banks_below));
    assign taking      = state == SWEEP && flags_valid && (|extract_any) && !overflow;
    always_comb begin
        if (load_pending) begin
            free = !(|row_has_fail);
        end else if (take_pending) begin
            free = last_pending;
        end else begin
            free = !(|extract_any) || single;
        end
    end

    assign fetch_work  = fetched_valid && !fetched_forced && !overflow;
    assign load        = state == SWEEP && fetch_work && free;
    assign rewind      = state == SWEEP && fetch_work && !free;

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
    // R' and C' settle after the row scan, and the bound follows one cycle
    // later, well before the first take.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rows_free    <= '0;
            columns_free <= '0;
            bound        <= '0;
        end else if (soft_clear) begin
            rows_free    <= '0;
            columns_free <= '0;
            bound        <= '0;
        end else begin
            rows_free    <= row_spares - forced_row_count;
            columns_free <= column_spares - forced_column_count;
            bound        <= rows_free * column_spares + columns_free * row_spares;
        end
    end

    // SEQUENCE
    logic [3:0] flag_index;
    logic [8:0] extract_row;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state               <= IDLE;
            row_spares          <= '0;
            column_spares       <= '0;
            group               <= '0;
            pending             <= '0;
            forced_column_count <= '0;
            forced_row_count    <= '0;
            forced_row_valid    <= '0;
            unrepairable        <= 1'b0;
            overflow            <= 1'b0;
            entries             <= '0;
            reading             <= 1'b0;
            read_row            <= '0;
            fetched_valid       <= 1'b0;
            fetched_row         <= '0;
            fetched_forced      <= 1'b0;
            held_valid          <= 1'b0;
            held_row            <= '0;
            found_valid         <= 1'b0;
            found_row           <= '0;
            load_pending        <= 1'b0;
            take_pending        <= 1'b0;
            last_pending        <= 1'b0;
            extract_row         <= '0;
            flag_index          <= '0;
            done                <= 1'b0;
            result              <= '0;
            list_length         <= '0;
            for (int i = 0; i < 8; i++) begin
                forced_columns[i] <= '0;
                forced_rows[i]    <= '0;
            end
        end else if (soft_clear) begin
            state               <= IDLE;
            row_spares          <= '0;
            column_spares       <= '0;
            group               <= '0;
            pending             <= '0;
            forced_column_count <= '0;
            forced_row_count    <= '0;
            forced_row_valid    <= '0;
            unrepairable        <= 1'b0;
            overflow            <= 1'b0;
            entries             <= '0;
            reading             <= 1'b0;
            read_row            <= '0;
            fetched_valid       <= 1'b0;
            fetched_row         <= '0;
            fetched_forced      <= 1'b0;
            held_valid          <= 1'b0;
            held_row            <= '0;
            found_valid         <= 1'b0;
            found_row           <= '0;
            load_pending        <= 1'b0;
            take_pending        <= 1'b0;
            last_pending        <= 1'b0;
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
            done         <= 1'b0;
            load_pending <= load;
            take_pending <= taking;
            last_pending <= taking && single;

            case (state)
                IDLE: begin
                    if (start) begin
                        state               <= COLUMN_READ;
                        row_spares          <= spare_rows;
                        column_spares       <= spare_columns;
                        group               <= '0;
                        forced_column_count <= '0;
                        forced_row_count    <= '0;
                        forced_row_valid    <= '0;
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
                        if (forced_column_count == column_spares) begin
                            unrepairable <= 1'b1;
                            state        <= FINISH;
                        end else begin
                            forced_columns[forced_column_count[2:0]] <= {group, pending_index};
                            forced_column_count <= forced_column_count + 4'd1;
                            pending             <= pending & ~pending_lowest;
                        end
                    end else if (group == 4'd15) begin
                        state         <= ROW_SCAN;
                        reading       <= 1'b1;
                        read_row      <= '0;
                        fetched_valid <= 1'b0;
                        held_valid    <= 1'b0;
                        found_valid   <= 1'b0;
                    end else begin
                        group <= group + 4'd1;
                        state <= COLUMN_READ;
                    end
                end

                // Every forced row is found before the sweep, so the sweep
                // skips them from registers and the bound is final.
                ROW_SCAN: begin
                    fetched_valid <= reading;
                    fetched_row   <= read_row;
                    held_valid    <= fetched_valid;
                    held_row      <= fetched_row;
                    found_valid   <= held_valid && row_count > {4'd0, column_spares};
                    found_row     <= held_row;
                    if (reading) begin
                        read_row <= read_row + 9'd1;
                        reading  <= read_row != 9'd511;
                    end

                    if (found_valid) begin
                        if (forced_row_count == row_spares) begin
                            unrepairable <= 1'b1;
                            reading      <= 1'b0;
                            state        <= FINISH;
                        end else begin
                            forced_rows[forced_row_count[2:0]]      <= found_row;
                            forced_row_valid[forced_row_count[2:0]] <= 1'b1;
                            forced_row_count <= forced_row_count + 4'd1;
                        end
                    end else if (!reading && !fetched_valid && !held_valid) begin
                        state         <= SWEEP;
                        reading       <= 1'b1;
                        read_row      <= '0;
                        fetched_valid <= 1'b0;
                    end
                end

                SWEEP: begin
                    if (taking) begin
                        entries <= entries + 9'd1;
                        if (entries >= {1'b0, bound}) begin
                            overflow <= 1'b1;
                        end
                    end

                    if (load) begin
                        extract_row <= fetched_row;
                    end

                    if (rewind) begin
                        reading       <= 1'b1;
                        read_row      <= fetched_row;
                        fetched_valid <= 1'b0;
                    end else begin
                        fetched_valid  <= reading;
                        fetched_row    <= read_row;
                        fetched_forced <= read_forced;
                        if (reading) begin
                            read_row <= read_row + 9'd1;
                            reading  <= read_row != 9'd511;
                        end
                    end

                    // The list stops growing once it is past the bound, and
                    // the forced rows are already known.
                    if (overflow) begin
                        reading    <= 1'b0;
                        state      <= FLAGS;
                        flag_index <= '0;
                    end else if (!reading && !fetched_valid && flags_valid && !(|extract_any)) begin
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
                    end else if (overflow) begin
                        result      <= 2'd2;
                        list_length <= {1'b0, bound} + 9'd1;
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

    // COUNTER ACCESS
    assign column_read  = state == COLUMN_READ;
    assign column_group = group;
    assign row_read     = state == ROW_SCAN && reading;
    assign flag_write   = state == FLAGS && flag_index != forced_row_count;
    assign row_address  = state == FLAGS ? forced_rows[flag_index[2:0]] : read_row;

    // SLICE CONTROL
    // Every control into the slices comes from a register here, because the
    // banks are far from this unit. The mask bits are the pending bits of
    // the first record cycle, before any of them is cleared.
    assign sweep_read    = state == SWEEP && reading;
    assign sweep_address = read_row;
    assign mask_bits     = pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_load     <= '0;
            mask_half     <= 1'b0;
            extract_clear <= 1'b1;
            extract_load  <= 1'b0;
            extract_take  <= '0;
        end else if (soft_clear) begin
            mask_load     <= '0;
            mask_half     <= 1'b0;
            extract_clear <= 1'b1;
            extract_load  <= 1'b0;
            extract_take  <= '0;
        end else begin
            mask_load <= '0;
            if (state == COLUMN_LOAD) begin
                mask_load[group[3:1]] <= 1'b1;
            end
            mask_half     <= group[0];
            extract_clear <= state != SWEEP;
            extract_load  <= load;
            extract_take  <= taking ? take : 8'd0;
        end
    end

    // FORCED LINE READ
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forced_read_address <= '0;
        end else if (soft_clear) begin
            forced_read_address <= '0;
        end else begin
            forced_read_address <= forced_read_row ? forced_rows[forced_read_index] : forced_columns[forced_read_index];
        end
    end

    // FAIL LIST WRITE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_write         <= 1'b0;
            list_write_address <= '0;
            list_write_row     <= '0;
            list_write_column  <= '0;
        end else if (soft_clear) begin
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
