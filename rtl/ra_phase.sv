// Phase sequencer of the region flow.
module ra_phase (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        soft_clear,

    // CAPTURE
    output logic        accept,
    input  logic        beat_valid,
    input  logic        beat_fail,
    input  logic        beat_end,

    // REGISTERS
    input  logic        keep_map,
    input  logic [3:0]  spare_rows,
    input  logic [3:0]  spare_columns,
    input  logic [15:0] budget,
    input  logic        dropped,
    input  logic        bist_mode,          // already synchronized to clk
    output logic [2:0]  phase,
    output logic        map_ready,

    // ACCUMULATOR
    output logic        clear_start,
    input  logic        clear_done,
    input  logic        accum_busy,

    // MUST-REPAIR
    output logic        mustrepair_start,
    output logic [3:0]  region_spare_rows,
    output logic [3:0]  region_spare_columns,
    input  logic        mustrepair_done,
    input  logic [1:0]  mustrepair_result,
    input  logic [8:0]  list_length,
    input  logic [3:0]  forced_column_count,
    input  logic [3:0]  forced_row_count,
    output logic        forced_read_row,
    output logic [2:0]  forced_read_index,
    input  logic [8:0]  forced_read_address,

    // SEARCH
    output logic        search_start,
    output logic [15:0] region_budget,
    input  logic        search_done,
    input  logic [1:0]  search_result,
    input  logic [2:0]  search_subtree,
    input  logic [15:0] search_nodes,
    input  logic [4:0]  search_line_count,
    output logic [3:0]  search_line_index,
    input  logic        search_line_column,
    input  logic [8:0]  search_line_address,

    // RESULT, ALSO THE REPORT FIELDS OF THE REGISTERS
    output logic        line_write,
    output logic [3:0]  line_index,
    output logic [9:0]  line_value,
    output logic        result_start,
    input  logic        result_done,
    output logic [7:0]  region,
    output logic [2:0]  outcome,
    output logic        region_dropped,
    output logic [4:0]  line_count,
    output logic [8:0]  report_list_length,
    output logic [2:0]  subtree,
    output logic [15:0] nodes,

    // MBIST
    output logic        mbist_start,
    output logic        mbist_stop,
    input  logic        mbist_done
);

    typedef enum logic [3:0] {
        START_CLEAR,
        CLEARING,
        CAPTURE,
        DRAIN,
        MUSTREPAIR,
        SEARCH,
        FILL,
        SEND,
        MBIST_ENTER,
        MBIST_RUN,
        MBIST_HOLD,
        MBIST_STOP
    } state_t;

    localparam logic [2:0] PHASE_CLEAR      = 3'd0;
    localparam logic [2:0] PHASE_CAPTURE    = 3'd1;
    localparam logic [2:0] PHASE_MUSTREPAIR = 3'd2;
    localparam logic [2:0] PHASE_SEARCH     = 3'd3;
    localparam logic [2:0] PHASE_REPORT     = 3'd4;
    localparam logic [2:0] PHASE_MBIST      = 3'd5;

    state_t     state;
    logic       region_started;     // a fail word of this region was taken
    logic       region_keep;
    logic       report_after_clear;
    logic [4:0] fill_index;
    logic       fill_step;
    logic       report_done;

    // PHASE CODE
    always_comb begin
        case (state)
            START_CLEAR, CLEARING: phase = PHASE_CLEAR;
            CAPTURE:               phase = PHASE_CAPTURE;
            DRAIN, MUSTREPAIR:     phase = PHASE_MUSTREPAIR;
            SEARCH:                phase = PHASE_SEARCH;
            FILL, SEND:            phase = PHASE_REPORT;
            default:               phase = PHASE_MBIST;
        endcase
    end

    assign accept    = state == CAPTURE;
    assign map_ready = state == CAPTURE;

    // LINE SOURCES
    // A line is requested from registers and its value is taken two cycles
    // later, so the forced line read and the search frame read may each have
    // a register stage. The line store is written from registers as well.
    logic [4:0] forced_lines;
    logic [2:0] row_index;
    logic [3:0] frame_index;
    logic [1:0] fill_source;            // 0 forced column, 1 forced row, 2 search frame
    logic       fill_pending;           // a request waits for its value
    logic [3:0] fill_line;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forced_lines <= '0;
        end else if (soft_clear) begin
            forced_lines <= '0;
        end else begin
            forced_lines <= {1'b0, forced_column_count} + {1'b0, forced_row_count};
        end
    end

    assign row_index   = fill_index[2:0] - forced_column_count[2:0];
    assign frame_index = fill_index[3:0] - forced_lines[3:0];

    // SEQUENCE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state                <= START_CLEAR;
            region_started       <= 1'b0;
            region_keep          <= 1'b0;
            report_after_clear   <= 1'b0;
            region_spare_rows    <= '0;
            region_spare_columns <= '0;
            region_budget        <= '0;
            region_dropped       <= 1'b0;
            region               <= '0;
            outcome              <= '0;
            line_count           <= '0;
            report_list_length   <= '0;
            subtree              <= '0;
            nodes                <= '0;
            fill_index           <= '0;
            fill_step            <= 1'b0;
            fill_source          <= '0;
            fill_pending         <= 1'b0;
            fill_line            <= '0;
            forced_read_row      <= 1'b0;
            forced_read_index    <= '0;
            search_line_index    <= '0;
            line_write           <= 1'b0;
            line_index           <= '0;
            line_value           <= '0;
            clear_start          <= 1'b0;
            mustrepair_start     <= 1'b0;
            search_start         <= 1'b0;
            result_start         <= 1'b0;
            report_done          <= 1'b0;
            mbist_start          <= 1'b0;
            mbist_stop           <= 1'b0;
        end else if (soft_clear) begin
            state                <= START_CLEAR;
            region_started       <= 1'b0;
            region_keep          <= 1'b0;
            report_after_clear   <= 1'b0;
            region_spare_rows    <= '0;
            region_spare_columns <= '0;
            region_budget        <= '0;
            region_dropped       <= 1'b0;
            region               <= '0;
            outcome              <= '0;
            line_count           <= '0;
            report_list_length   <= '0;
            subtree              <= '0;
            nodes                <= '0;
            fill_index           <= '0;
            fill_step            <= 1'b0;
            fill_source          <= '0;
            fill_pending         <= 1'b0;
            fill_line            <= '0;
            forced_read_row      <= 1'b0;
            forced_read_index    <= '0;
            search_line_index    <= '0;
            line_write           <= 1'b0;
            line_index           <= '0;
            line_value           <= '0;
            clear_start          <= 1'b0;
            mustrepair_start     <= 1'b0;
            search_start         <= 1'b0;
            result_start         <= 1'b0;
            report_done          <= 1'b0;
            mbist_start          <= 1'b0;
            mbist_stop           <= 1'b0;
        end else begin
            clear_start      <= 1'b0;
            mustrepair_start <= 1'b0;
            search_start     <= 1'b0;
            result_start     <= 1'b0;
            report_done      <= 1'b0;
            mbist_start      <= 1'b0;
            mbist_stop       <= 1'b0;
            line_write       <= 1'b0;

            if (report_done) begin
                region <= region + 8'd1;
            end

            case (state)
                START_CLEAR: begin
                    clear_start <= 1'b1;
                    state       <= CLEARING;
                end

                CLEARING: begin
                    if (clear_done) begin
                        if (report_after_clear) begin
                            state      <= FILL;
                            fill_index <= '0;
                            fill_step  <= 1'b0;
                        end else begin
                            state          <= CAPTURE;
                            region_started <= 1'b0;
                        end
                    end
                end

                CAPTURE: begin
                    if (beat_valid && beat_fail) begin
                        region_started <= 1'b1;
                    end
                    if (beat_valid && beat_end) begin
                        state                <= DRAIN;
                        region_keep          <= keep_map;
                        region_spare_rows    <= spare_rows;
                        region_spare_columns <= spare_columns;
                        region_budget        <= budget;
                        region_dropped       <= dropped;
                    end else if (bist_mode && !region_started && !beat_valid && !accum_busy) begin
                        state <= MBIST_ENTER;
                    end
                end

                DRAIN: begin
                    if (!accum_busy) begin
                        mustrepair_start <= 1'b1;
                        state            <= MUSTREPAIR;
                    end
                end

                MUSTREPAIR: begin
                    if (mustrepair_done) begin
                        subtree <= '0;
                        nodes   <= '0;
                        report_list_length <= list_length;
                        if (mustrepair_result == 2'd0 && list_length != 9'd0) begin
                            search_start <= 1'b1;
                            state        <= SEARCH;
                        end else begin
                            outcome    <= {1'b0, mustrepair_result};
                            line_count <= mustrepair_result == 2'd0 ? forced_lines : 5'd0;
                            state              <= region_keep ? FILL : START_CLEAR;
                            report_after_clear <= 1'b1;
                            fill_index         <= '0;
                            fill_step          <= 1'b0;
                        end
                    end
                end

                SEARCH: begin
                    if (search_done) begin
                        subtree <= search_subtree;
                        nodes   <= search_nodes;
                        case (search_result)
                            2'd0:    outcome <= 3'd0;
                            2'd1:    outcome <= 3'd3;
                            default: outcome <= 3'd4;
                        endcase
                        line_count <= search_result == 2'd0 ? forced_lines + search_line_count : 5'd0;
                        state              <= region_keep ? FILL : START_CLEAR;
                        report_after_clear <= 1'b1;
                        fill_index         <= '0;
                        fill_step          <= 1'b0;
                    end
                end

                FILL: begin
                    fill_step <= !fill_step;
                    if (!fill_step) begin
                        // value of the pending request
                        line_write <= fill_pending;
                        line_index <= fill_line;
                        case (fill_source)
                            2'd0:    line_value <= {1'b1, forced_read_address};
                            2'd1:    line_value <= {1'b0, forced_read_address};
                            default: line_value <= {search_line_column, search_line_address};
                        endcase

                        // next request
                        if (fill_index != line_count) begin
                            fill_pending      <= 1'b1;
                            fill_line         <= fill_index[3:0];
                            fill_index        <= fill_index + 5'd1;
                            forced_read_row   <= fill_index >= {1'b0, forced_column_count};
                            forced_read_index <= fill_index >= {1'b0, forced_column_count} ? row_index : fill_index[2:0];
                            search_line_index <= frame_index;
                            if (fill_index < {1'b0, forced_column_count}) begin
                                fill_source <= 2'd0;
                            end else if (fill_index < forced_lines) begin
                                fill_source <= 2'd1;
                            end else begin
                                fill_source <= 2'd2;
                            end
                        end else begin
                            fill_pending <= 1'b0;
                            if (!fill_pending) begin
                                result_start <= 1'b1;
                                state        <= SEND;
                            end
                        end
                    end
                end

                SEND: begin
                    if (result_done) begin
                        report_done        <= 1'b1;
                        report_after_clear <= 1'b0;
                        region_started     <= 1'b0;
                        state              <= CAPTURE;
                    end
                end

                // The macros have been idle for a cycle here, as the BIST
                // hand-over needs.
                MBIST_ENTER: begin
                    mbist_start <= 1'b1;
                    state       <= MBIST_RUN;
                end

                MBIST_RUN: begin
                    if (mbist_done) begin
                        if (bist_mode) begin
                            state <= MBIST_HOLD;
                        end else begin
                            mbist_stop <= 1'b1;
                            state      <= START_CLEAR;
                        end
                    end else if (!bist_mode) begin
                        mbist_stop <= 1'b1;
                        state      <= MBIST_STOP;
                    end
                end

                MBIST_HOLD: begin
                    if (!bist_mode) begin
                        mbist_stop <= 1'b1;
                        state      <= START_CLEAR;
                    end
                end

                MBIST_STOP: begin
                    if (mbist_done) begin
                        state <= START_CLEAR;
                    end
                end

                default: begin
                    state <= START_CLEAR;
                end
            endcase
        end
    end

endmodule
