// Search lane: depth-first branch and bound over one subtree of the fail list.
module ra_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        start,              // entry 0 is broadcast in the next cycle
    input  logic        stop,
    input  logic [2:0]  subtree,
    input  logic [8:0]  list_length,
    input  logic [3:0]  rows_free,
    input  logic [3:0]  columns_free,
    input  logic [15:0] budget,
    input  logic        list_valid,
    input  logic [8:0]  list_row,
    input  logic [8:0]  list_column,
    output logic        finished,
    output logic [1:0]  outcome,
    output logic [15:0] nodes,
    output logic [4:0]  depth,
    input  logic [3:0]  line_index,
    output logic        line_column,
    output logic [8:0]  line_address
);

    localparam int FRAMES = 16;
    localparam int FIXED = 3;

    localparam logic [1:0] SOLUTION = 2'd0;
    localparam logic [1:0] NO_SOLUTION = 2'd1;
    localparam logic [1:0] EXHAUSTED = 2'd2;

    // STATE
    logic              active;
    logic              backtracking;
    logic              stack_clk;
    logic [FRAMES-1:0] frame_valid;                   // thermometer of depth
    logic [FRAMES-1:0] frame_column;
    logic [8:0]        frame_address [FRAMES];
    logic [8:0]        frame_other [FIXED:FRAMES-1];  // column of a row frame's entry
    logic [3:0]        rows_left;
    logic [3:0]        columns_left;
    logic [8:0]        quiet_left;                    // covered entries still needed
    logic [2:0]        path;
    logic [8:0]        entry_row;                     // broadcast entry
    logic [8:0]        entry_column;

    // COVERAGE OF THE BROADCAST ENTRY
    logic [FRAMES-1:0] hit;
    logic              covered;

    always_comb begin
        for (int i = 0; i < FRAMES; i++) begin
            if (frame_column[i]) begin
                hit[i] = frame_valid[i] && (frame_address[i] == entry_column);
            end else begin
                hit[i] = frame_valid[i] && (frame_address[i] == entry_row);
            end
        end
    end

    assign covered = |hit;

    // TOP AND FREE FRAME
    logic [FRAMES-1:0] top;
    logic [FRAMES-1:0] free;
    logic              top_column;

    always_comb begin
        for (int i = 0; i < FRAMES; i++) begin
            top[i] = frame_valid[i] && (i == FRAMES - 1 || !frame_valid[(i + 1) % FRAMES]);
            free[i] = !frame_valid[i] && (i == 0 || frame_valid[(i + FRAMES - 1) % FRAMES]);
        end
    end

    always_comb begin
        top_column = 1'b0;
        for (int i = FIXED; i < FRAMES; i++) begin
            if (top[i]) begin
                top_column = frame_column[i];
            end
        end
    end

    // STEP DECISION
    logic fixed_step;
    logic fixed_bit;
    logic rows_available;
    logic columns_available;
    logic at_budget;
    logic last_quiet;
    logic want_column;
    logic can_push;

    assign fixed_step = !frame_valid[FIXED - 1];
    assign rows_available = rows_left != 4'd0;
    assign columns_available = columns_left != 4'd0;
    assign at_budget = nodes == budget;
    assign last_quiet = quiet_left == 9'd1;

    always_comb begin
        if (!frame_valid[0]) begin
            fixed_bit = path[2];
        end else if (!frame_valid[1]) begin
            fixed_bit = path[1];
        end else begin
            fixed_bit = path[0];
        end
    end

    assign want_column = fixed_step ? fixed_bit : !rows_available;
    assign can_push = want_column ? columns_available : rows_available;

    logic screen;
    logic retreat;
    logic push_request;
    logic push;
    logic dead_end;
    logic at_fixed;
    logic switch_request;
    logic switch_frame;
    logic pop;
    logic end_solution;
    logic end_none;
    logic end_exhausted;
    logic ending;

    assign screen = active && !backtracking;
    assign push_request = screen && !covered && can_push;
    assign push = push_request && !at_budget;
    assign dead_end = screen && !covered && !can_push;

    assign retreat = active && backtracking;
    assign at_fixed = !frame_valid[FIXED];
    assign switch_request = retreat && !at_fixed && !top_column && columns_available;
    assign switch_frame = switch_request && !at_budget;
    assign pop = retreat && !at_fixed && !switch_request;

    assign end_solution = screen && covered && last_quiet;
    assign end_none = (dead_end && fixed_step) || (retreat && at_fixed);
    assign end_exhausted = (push_request || switch_request) && at_budget;
    assign ending = end_solution || end_none || end_exhausted;

    // CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            backtracking <= 1'b0;
            finished <= 1'b0;
            outcome <= SOLUTION;
        end else begin
            assert (!(start && stop));
            finished <= ending && !stop;

            if (stop) begin
                active <= 1'b0;
            end else if (start) begin
                active <= 1'b1;
                backtracking <= 1'b0;
            end else if (ending) begin
                active <= 1'b0;
            end else if (dead_end) begin
                backtracking <= 1'b1;
            end else if (switch_frame) begin
                backtracking <= 1'b0;
            end

            if (ending) begin
                if (end_solution) begin
                    outcome <= SOLUTION;
                end else if (end_exhausted) begin
                    outcome <= EXHAUSTED;
                end else begin
                    outcome <= NO_SOLUTION;
                end
            end
        end
    end

    // STACK CLOCK
    // The stack and counters only change while the lane runs, so their clock is
    // stopped in idle lanes, which is most of the time outside SEARCH.
    ra_clock_gate u_stack_gate (
        .clk         (clk),
        .enable      (start || active),
        .test_enable (test_mode),
        .gated_clk   (stack_clk)
    );

    // BROADCAST ENTRY
    // Every lane keeps its own copy of the broadcast register, loaded from the
    // list read register, because one register would have to drive 16 compares
    // in every lane.
    always_ff @(posedge stack_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_row <= '0;
            entry_column <= '0;
        end else if (list_valid) begin
            entry_row <= list_row;
            entry_column <= list_column;
        end
    end

    // COUNTERS
    always_ff @(posedge stack_clk or negedge rst_n) begin
        if (!rst_n) begin
            depth <= '0;
            frame_valid <= '0;
            rows_left <= '0;
            columns_left <= '0;
            nodes <= '0;
            quiet_left <= '0;
            path <= '0;
        end else if (start) begin
            depth <= '0;
            frame_valid <= '0;
            rows_left <= rows_free;
            columns_left <= columns_free;
            nodes <= '0;
            quiet_left <= list_length;
            path <= subtree;
        end else if (push) begin
            assert (depth < 5'(FRAMES));
            depth <= depth + 5'd1;
            frame_valid <= {frame_valid[FRAMES-2:0], 1'b1};
            nodes <= nodes + 16'd1;
            quiet_left <= list_length;
            if (want_column) begin
                columns_left <= columns_left - 4'd1;
            end else begin
                rows_left <= rows_left - 4'd1;
            end
        end else if (switch_frame) begin
            nodes <= nodes + 16'd1;
            quiet_left <= list_length;
            rows_left <= rows_left + 4'd1;
            columns_left <= columns_left - 4'd1;
        end else if (pop) begin
            depth <= depth - 5'd1;
            frame_valid <= {1'b0, frame_valid[FRAMES-1:1]};
            if (top_column) begin
                columns_left <= columns_left + 4'd1;
            end else begin
                rows_left <= rows_left + 4'd1;
            end
        end else if (screen && covered) begin
            quiet_left <= quiet_left - 9'd1;
        end
    end

    // FRAMES
    // No frame keeps a tried bit. Above the fixed frames a row frame always has
    // its column untried and a column frame has no alternative left, so the
    // type tells both. The fixed frames keep no other address either, because
    // backtracking stops at them.
    // The free frame above the top is written in every screening cycle, so the
    // write does not wait for the compare. It only becomes valid with a push.
    always_ff @(posedge stack_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_column <= '0;
            for (int i = 0; i < FRAMES; i++) begin
                frame_address[i] <= '0;
            end
            for (int i = FIXED; i < FRAMES; i++) begin
                frame_other[i] <= '0;
            end
        end else begin
            for (int i = 0; i < FRAMES; i++) begin
                if (screen && free[i]) begin
                    frame_column[i] <= want_column;
                    frame_address[i] <= want_column ? entry_column : entry_row;
                end
            end

            for (int i = FIXED; i < FRAMES; i++) begin
                if (screen && free[i]) begin
                    frame_other[i] <= want_column ? entry_row : entry_column;
                end else if (switch_frame && top[i]) begin
                    frame_column[i] <= 1'b1;
                    frame_address[i] <= frame_other[i];
                end
            end
        end
    end

    // FRAME READOUT
    assign line_column = frame_column[line_index];
    assign line_address = frame_address[line_index];

endmodule
