// Search lane: depth-first branch and bound over one subtree of the fail list.
module ra_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        soft_clear,
    input  logic        test_mode,
    input  logic        start,              // entry 0 is broadcast in the next cycle
    input  logic        stop,
    input  logic [2:0]  subtree,
    input  logic [8:0]  list_length,
    input  logic [3:0]  rows_free,
    input  logic [3:0]  columns_free,
    input  logic [15:0] budget,
    input  logic [8:0]  list_row,           // next entry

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
    logic [8:0]        frame_row_address [FRAMES];    // the frame's entry, whatever its type
    logic [8:0]        frame_column_address [FRAMES];
    logic [3:0]        rows_left;
    logic [3:0]        columns_left;
    logic              rows_available;
    logic              columns_available;
    logic [8:0]        quiet_left;                    // before the pending quiet_step
    logic              quiet_step;
    logic              last_quiet;                    // one covered entry still needed
    logic [15:0]       budget_gap;                    // before the pending node_step
    logic              node_step;
    logic              at_budget;
    logic              covered;
    logic [2:0]        path;
    logic [8:0]        entry_row;                     // broadcast entry
    logic [8:0]        entry_column;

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

    // top is one-hot, so an AND-OR picks the top frame without a priority chain.
    always_comb begin
        top_column = 1'b0;
        for (int i = FIXED; i < FRAMES; i++) begin
            top_column = top_column | (top[i] & frame_column[i]);
        end
    end

    // STEP DECISION
    logic fixed_step;
    logic fixed_bit;
    logic want_column;
    logic can_push;

    assign fixed_step = !frame_valid[FIXED - 1];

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
    logic node_added;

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
    assign node_added = push || switch_frame;

    // CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            backtracking <= 1'b0;
            finished <= 1'b0;
            outcome <= SOLUTION;
        end else if (soft_clear) begin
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
    // stopped in idle lanes, which is most of the time outside SEARCH. It runs
    // one cycle longer while a node is still pending, so nodes is exact even in
    // a lane stopped right after a push, and with the soft reset's clear.
    ra_clock_gate u_stack_gate (
        .clk         (clk),
        .enable      (start || active || node_step || soft_clear),
        .test_enable (test_mode),
        .gated_clk   (stack_clk)
    );

    // BROADCAST ENTRY
    // Every lane keeps its own copy of the broadcast register. The search unit
    // holds the next entry on list_row and list_column in every cycle in which
    // a lane runs, so the copy loads in every stack clock cycle.
    always_ff @(posedge stack_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_row <= '0;
            entry_column <= '0;
        end else if (soft_clear) begin
            entry_row <= '0;
            entry_column <= '0;
        end else begin
            entry_row <= list_row;
            entry_column <= list_column;
        end
    end

    // COVERAGE OF THE NEXT ENTRY
    // covered is registered. It is worked out one cycle ahead against the next
    // entry for each way the stack can change, and the step decision only picks
    // one, so the frame compares stay off the decision path.
    logic [FRAMES-1:0] hit;
    logic              covered_hold;
    logic              covered_below;
    logic              push_hit;
    logic [8:0]        top_column_address;
    logic              switch_hit;
    logic              covered_next;

    always_comb begin
        for (int i = 0; i < FRAMES; i++) begin
            if (frame_column[i]) begin
                hit[i] = frame_valid[i] && (frame_column_address[i] == list_column);
            end else begin
                hit[i] = frame_valid[i] && (frame_row_address[i] == list_row);
            end
        end
    end

    always_comb begin
        top_column_address = '0;
        for (int i = FIXED; i < FRAMES; i++) begin
            top_column_address = top_column_address | ({9{top[i]}} & frame_column_address[i]);
        end
    end

    assign covered_hold = |hit;
    assign covered_below = |(hit & ~top);
    assign push_hit = want_column ? entry_column == list_column : entry_row == list_row;
    assign switch_hit = top_column_address == list_column;

    always_comb begin
        if (start) begin
            covered_next = 1'b0;
        end else if (push) begin
            covered_next = covered_hold || push_hit;
        end else if (switch_frame) begin
            covered_next = covered_below || switch_hit;
        end else if (pop) begin
            covered_next = covered_below;
        end else begin
            covered_next = covered_hold;
        end
    end

    always_ff @(posedge stack_clk or negedge rst_n) begin
        if (!rst_n) begin
            covered <= 1'b0;
        end else if (soft_clear) begin
            covered <= 1'b0;
        end else begin
            covered <= covered_next;
        end
    end

    // STACK COUNTERS
    // rows_available and columns_available follow the counts one cycle ahead,
    // so the step decision sees single bits.
    logic rows_last;
    logic columns_last;

    assign rows_last = rows_left == 4'd1;
    assign columns_last = columns_left == 4'd1;

    always_ff @(posedge stack_clk or negedge rst_n) begin
        if (!rst_n) begin
            depth <= '0;
            frame_valid <= '0;
            rows_left <= '0;
            columns_left <= '0;
            rows_available <= 1'b0;
            columns_available <= 1'b0;
            path <= '0;
        end else if (soft_clear) begin
            depth <= '0;
            frame_valid <= '0;
            rows_left <= '0;
            columns_left <= '0;
            rows_available <= 1'b0;
            columns_available <= 1'b0;
            path <= '0;
        end else if (start) begin
            depth <= '0;
            frame_valid <= '0;
            rows_left <= rows_free;
            columns_left <= columns_free;
            rows_available <= rows_free != 4'd0;
            columns_available <= columns_free != 4'd0;
            path <= subtree;
        end else if (push) begin
            assert (depth < 5'(FRAMES));
            depth <= depth + 5'd1;
            frame_valid <= {frame_valid[FRAMES-2:0], 1'b1};
            if (want_column) begin
                columns_left <= columns_left - 4'd1;
                columns_available <= !columns_last;
            end else begin
                rows_left <= rows_left - 4'd1;
                rows_available <= !rows_last;
            end
        end else if (switch_frame) begin
            rows_left <= rows_left + 4'd1;
            rows_available <= 1'b1;
            columns_left <= columns_left - 4'd1;
            columns_available <= !columns_last;
        end else if (pop) begin
            depth <= depth - 5'd1;
            frame_valid <= {1'b0, frame_valid[FRAMES-1:1]};
            if (top_column) begin
                columns_left <= columns_left + 4'd1;
                columns_available <= 1'b1;
            end else begin
                rows_left <= rows_left + 4'd1;
                rows_available <= 1'b1;
            end
        end
    end

    // NODE COUNT
    // A node enters nodes and budget_gap one cycle after its push or switch
    // (node_step), so their carry chains start at a register and not at the
    // step decision. at_budget already counts the pending node. nodes is read
    // by the search unit only after the lane has finished.
    logic gap_one;

    assign gap_one = node_step ? budget_gap == 16'd2 : budget_gap == 16'd1;

    always_ff @(posedge stack_clk or negedge rst_n) begin
        if (!rst_n) begin
            nodes <= '0;
            budget_gap <= '0;
            node_step <= 1'b0;
            at_budget <= 1'b0;
        end else if (soft_clear) begin
            nodes <= '0;
            budget_gap <= '0;
            node_step <= 1'b0;
            at_budget <= 1'b0;
        end else if (start) begin
            nodes <= '0;
            budget_gap <= budget;
            node_step <= 1'b0;
            at_budget <= budget == 16'd0;
        end else begin
            nodes <= nodes + 16'(node_step);
            budget_gap <= budget_gap - 16'(node_step);
            node_step <= node_added;
            if (node_added) begin
                at_budget <= gap_one;
            end
        end
    end

    // QUIET COUNT
    // Same scheme as the node count, with quiet_step pending in quiet_left.
    logic length_one;
    logic quiet_two;

    assign length_one = list_length == 9'd1;
    assign quiet_two = quiet_step ? quiet_left == 9'd3 : quiet_left == 9'd2;

    always_ff @(posedge stack_clk or negedge rst_n) begin
        if (!rst_n) begin
            quiet_left <= '0;
            quiet_step <= 1'b0;
            last_quiet <= 1'b0;
        end else if (soft_clear) begin
            quiet_left <= '0;
            quiet_step <= 1'b0;
            last_quiet <= 1'b0;
        end else if (start || node_added) begin
            quiet_left <= list_length;
            quiet_step <= 1'b0;
            last_quiet <= length_one;
        end else begin
            quiet_left <= quiet_left - 9'(quiet_step);
            quiet_step <= screen && covered;
            if (screen && covered) begin
                last_quiet <= quiet_two;
            end
        end
    end

    // FRAMES
    // No frame keeps a tried bit. Above the fixed frames a row frame always has
    // its column untried and a column frame has no alternative left, so the
    // type tells both. Backtracking stops at the fixed frames.
    // The free frame above the top takes the broadcast entry in every screening
    // cycle and only becomes valid with a push. Both addresses are kept, so a
    // switch only changes the type and the writes do not wait for the decision.
    always_ff @(posedge stack_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_column <= '0;
            for (int i = 0; i < FRAMES; i++) begin
                frame_row_address[i] <= '0;
                frame_column_address[i] <= '0;
            end
        end else if (soft_clear) begin
            frame_column <= '0;
            for (int i = 0; i < FRAMES; i++) begin
                frame_row_address[i] <= '0;
                frame_column_address[i] <= '0;
            end
        end else begin
            for (int i = 0; i < FRAMES; i++) begin
                if (screen && free[i]) begin
                    frame_column[i] <= want_column;
                    frame_row_address[i] <= entry_row;
                    frame_column_address[i] <= entry_column;
                end else if (switch_frame && top[i] && i >= FIXED) begin
                    frame_column[i] <= 1'b1;
                end
            end
        end
    end

    // FRAME READOUT
    assign line_column = frame_column[line_index];
    assign line_address = line_column ? frame_column_address[line_index] : frame_row_address[line_index];

endmodule
