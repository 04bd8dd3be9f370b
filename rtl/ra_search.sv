// Search unit: fail list sweep, broadcast entry, subtree dispatch to the lanes and result choice.
module ra_search #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        soft_clear,
    input  logic [LANES-1:0] lane_clear,
    input  logic        test_mode,
    input  logic        start,
    input  logic [8:0]  list_length,
    input  logic [3:0]  rows_free,
    input  logic [3:0]  columns_free,
    input  logic [15:0] budget,
    output logic        list_read,
    output logic [7:0]  list_address,
    input  logic [8:0]  list_row,
    input  logic [8:0]  list_column,
    output logic        done,
    output logic [1:0]  result,
    output logic [2:0]  subtree,
    output logic [15:0] nodes,
    output logic [4:0]  line_count,
    input  logic [3:0]  line_index,
    output logic        line_column,
    output logic [8:0]  line_address
);

    localparam int SUBTREES = 8;

    localparam logic [1:0] SOLUTION = 2'd0;
    localparam logic [1:0] NO_SOLUTION = 2'd1;
    localparam logic [1:0] EXHAUSTED = 2'd2;

    // SETTINGS
    logic        searching;
    logic [8:0]  length;
    logic [7:0]  last_address;
    logic [3:0]  spare_rows;
    logic [3:0]  spare_columns;
    logic [15:0] node_budget;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            length <= '0;
            last_address <= '0;
            spare_rows <= '0;
            spare_columns <= '0;
            node_budget <= '0;
        end else if (soft_clear) begin
            length <= '0;
            last_address <= '0;
            spare_rows <= '0;
            spare_columns <= '0;
            node_budget <= '0;
        end else if (start) begin
            assert (list_length != 9'd0 && list_length <= 9'd256);
            length <= list_length;
            last_address <= 8'(list_length - 9'd1);
            spare_rows <= rows_free;
            spare_columns <= columns_free;
            node_budget <= budget;
        end
    end

    // LIST SWEEP
    // A read issued in cycle t returns in cycle t+2, is held in the broadcast
    // stage in t+3 and is broadcast by the lanes in t+4. The lanes compare the
    // stage against their frames one cycle ahead of the broadcast. first_ready
    // marks cycle t+2 of a read of entry 0, which is when a lane must be
    // dispatched to see that entry as its first.
    logic       fetch_first;
    logic       first_ready;
    logic       fetch_valid;
    logic       list_valid;
    logic [8:0] stage_row;
    logic [8:0] stage_column;
    logic       decided;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_read <= 1'b0;
            list_address <= '0;
            fetch_first <= 1'b0;
            first_ready <= 1'b0;
            fetch_valid <= 1'b0;
            list_valid <= 1'b0;
        end else if (soft_clear) begin
            list_read <= 1'b0;
            list_address <= '0;
            fetch_first <= 1'b0;
            first_ready <= 1'b0;
            fetch_valid <= 1'b0;
            list_valid <= 1'b0;
        end else begin
            if (start) begin
                list_read <= 1'b1;
                list_address <= '0;
            end else if (decided) begin
                list_read <= 1'b0;
            end else if (list_read) begin
                list_address <= (list_address == last_address) ? 8'd0 : list_address + 8'd1;
            end

            fetch_first <= list_read && list_address == 8'd0 && !start;
            first_ready <= fetch_first && !start;
            fetch_valid <= list_read && !start;
            list_valid <= fetch_valid && !start;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_row <= '0;
            stage_column <= '0;
        end else if (soft_clear) begin
            stage_row <= '0;
            stage_column <= '0;
        end else if (list_valid) begin
            stage_row <= list_row;
            stage_column <= list_column;
        end
    end

    // LANES
    logic [LANES-1:0] lane_start;
    logic [LANES-1:0] lane_stop;
    logic [2:0]       lane_subtree [LANES];
    logic [LANES-1:0] lane_finished;
    logic [1:0]       lane_outcome [LANES];
    logic [15:0]      lane_nodes [LANES];
    logic [4:0]       lane_depth [LANES];
    logic [LANES-1:0] lane_line_column;
    logic [8:0]       lane_line_address [LANES];

    for (genvar i = 0; i < LANES; i++) begin : g_lane
        ra_lane u_lane (
            .clk          (clk),
            .rst_n        (rst_n),
            .soft_clear   (lane_clear[i]),
            .test_mode    (test_mode),
            .start        (lane_start[i]),
            .stop         (lane_stop[i]),
            .subtree      (lane_subtree[i]),
            .list_length  (length),
            .rows_free    (spare_rows),
            .columns_free (spare_columns),
            .budget       (node_budget),
            .list_row     (stage_row),
            .list_column  (stage_column),
            .finished     (lane_finished[i]),
            .outcome      (lane_outcome[i]),
            .nodes        (lane_nodes[i]),
            .depth        (lane_depth[i]),
            .line_index   (line_index),
            .line_column  (lane_line_column[i]),
            .line_address (lane_line_address[i])
        );
    end

    // SUBTREE ENDS
    // best is registered. Until it follows a new positive end it can only be
    // too high, which delays the decision and the stops but never changes them.
    logic [SUBTREES-1:0] ended_none;
    logic [SUBTREES-1:0] ended_positive;                // solution or budget exhausted
    logic [SUBTREES-1:0] ended_exhausted;
    logic [3:0]          lowest_positive;
    logic [3:0]          best;                          // 8 while no subtree is positive
    logic [SUBTREES-1:0] below_best;

    always_comb begin
        lowest_positive = 4'(SUBTREES);
        for (int k = SUBTREES - 1; k >= 0; k--) begin
            if (ended_positive[k]) begin
                lowest_positive = 4'(k);
            end
        end
    end

    always_comb begin
        for (int k = 0; k < SUBTREES; k++) begin
            below_best[k] = 4'(k) < best;
        end
    end

    assign decided = searching && &(ended_none | ~below_best);

    // DISPATCH
    // Free lanes take the next subtrees in lane order, all at the same entry 0.
    // Each free lane's rank among the free lanes gives its subtree directly.
    logic [LANES-1:0] lane_busy;
    logic [LANES-1:0] lane_used;                        // dispatched in this search
    logic [LANES-1:0] dispatch;
    logic [LANES-1:0] retire;
    logic [4:0]       rank [LANES];
    logic [4:0]       slot [LANES];
    logic [4:0]       free_total;
    logic [4:0]       reach;
    logic [3:0]       next_subtree;
    logic [3:0]       following_subtree;
    logic             opportunity;

    assign opportunity = searching && first_ready && !decided;

    always_comb begin
        free_total = '0;
        for (int i = 0; i < LANES; i++) begin
            rank[i] = free_total;
            free_total = free_total + 5'(!lane_busy[i]);
        end
    end

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            slot[i] = 5'(next_subtree) + rank[i];
            dispatch[i] = opportunity && !lane_busy[i] && slot[i] < 5'(best);
        end
    end

    assign reach = 5'(next_subtree) + free_total;

    always_comb begin
        following_subtree = next_subtree;
        if (opportunity && next_subtree < best) begin
            following_subtree = (reach < 5'(best)) ? reach[3:0] : best;
        end
    end

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            retire[i] = lane_busy[i] && {1'b0, lane_subtree[i]} > best;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best <= 4'(SUBTREES);
            next_subtree <= '0;
            lane_busy <= '0;
            lane_used <= '0;
            lane_start <= '0;
            lane_stop <= '0;
            ended_none <= '0;
            ended_positive <= '0;
            ended_exhausted <= '0;
            for (int i = 0; i < LANES; i++) begin
                lane_subtree[i] <= '0;
            end
        end else if (soft_clear) begin
            best <= 4'(SUBTREES);
            next_subtree <= '0;
            lane_busy <= '0;
            lane_used <= '0;
            lane_start <= '0;
            lane_stop <= '0;
            ended_none <= '0;
            ended_positive <= '0;
            ended_exhausted <= '0;
            for (int i = 0; i < LANES; i++) begin
                lane_subtree[i] <= '0;
            end
        end else if (start) begin
            best <= 4'(SUBTREES);
            next_subtree <= '0;
            lane_busy <= '0;
            lane_used <= '0;
            lane_start <= '0;
            lane_stop <= '1;
            ended_none <= '0;
            ended_positive <= '0;
            ended_exhausted <= '0;
        end else begin
            best <= lowest_positive;
            next_subtree <= following_subtree;
            lane_start <= dispatch;
            lane_stop <= decided ? '1 : retire;

            // A finish counts only while its lane is busy, which drops the last
            // report of a lane that was stopped or belonged to an earlier search.
            for (int i = 0; i < LANES; i++) begin
                if (searching && lane_busy[i] && lane_finished[i]) begin
                    if (lane_outcome[i] == NO_SOLUTION) begin
                        ended_none[lane_subtree[i]] <= 1'b1;
                    end else begin
                        ended_positive[lane_subtree[i]] <= 1'b1;
                        ended_exhausted[lane_subtree[i]] <= lane_outcome[i] == EXHAUSTED;
                    end
                end
            end

            for (int i = 0; i < LANES; i++) begin
                if (dispatch[i]) begin
                    lane_busy[i] <= 1'b1;
                    lane_used[i] <= 1'b1;
                    lane_subtree[i] <= slot[i][2:0];
                end else if (decided || retire[i]) begin
                    lane_busy[i] <= 1'b0;
                end else if (lane_finished[i] && lane_outcome[i] == NO_SOLUTION) begin
                    lane_busy[i] <= 1'b0;
                end
            end
        end
    end

    // RESULT
    // With no positive subtree the deciding one is subtree 7, the last to end.
    // Every subtree runs once in a search, so one used lane matches the decider.
    logic [2:0]  decider;
    logic [2:0]  decider_lane;
    logic [15:0] decider_nodes;
    logic [4:0]  decider_depth;
    logic [2:0]  winner_lane;

    assign decider = best[3] ? 3'd7 : best[2:0];

    always_comb begin
        decider_lane = '0;
        decider_nodes = '0;
        decider_depth = '0;
        for (int i = 0; i < LANES; i++) begin
            if (lane_used[i] && lane_subtree[i] == decider) begin
                decider_lane = 3'(i);
                decider_nodes = lane_nodes[i];
                decider_depth = lane_depth[i];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            searching <= 1'b0;
            done <= 1'b0;
            result <= SOLUTION;
            subtree <= '0;
            nodes <= '0;
            line_count <= '0;
            winner_lane <= '0;
        end else if (soft_clear) begin
            searching <= 1'b0;
            done <= 1'b0;
            result <= SOLUTION;
            subtree <= '0;
            nodes <= '0;
            line_count <= '0;
            winner_lane <= '0;
        end else begin
            done <= decided && !start;

            if (start) begin
                searching <= 1'b1;
            end else if (decided) begin
                searching <= 1'b0;
                subtree <= decider;
                nodes <= decider_nodes;
                winner_lane <= decider_lane;
                if (best[3]) begin
                    result <= NO_SOLUTION;
                    line_count <= '0;
                end else if (ended_exhausted[decider]) begin
                    result <= EXHAUSTED;
                    line_count <= '0;
                end else begin
                    result <= SOLUTION;
                    line_count <= decider_depth;
                end
            end
        end
    end

    // LINE READOUT
    always_comb begin
        line_column = 1'b0;
        line_address = '0;
        for (int i = 0; i < LANES; i++) begin
            if (winner_lane == 3'(i)) begin
                line_column = lane_line_column[i];
                line_address = lane_line_address[i];
            end
        end
    end

endmodule
