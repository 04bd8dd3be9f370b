// Register file behind the SPI port.
module ra_regs #(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         rst_n,                // core_hard_rst_n
    input  logic [7:0]   register_address,
    input  logic         register_write,
    input  logic [31:0]  register_write_data,
    output logic [31:0]  register_read_data,
    output logic         keep_map,
    output logic [3:0]   spare_rows,
    output logic [3:0]   spare_columns,
    output logic [15:0]  budget,
    output logic         soft_reset,           // request to ra_clock_reset
    input  logic         soft_clear,
    output logic         dropped,
    input  logic [2:0]   phase,
    input  logic         map_ready,
    input  logic         drop,
    input  logic         record_sent,
    input  logic [2:0]   outcome,
    input  logic [4:0]   line_count,
    input  logic [8:0]   list_length,
    input  logic [7:0]   region,
    input  logic [2:0]   subtree,
    input  logic [15:0]  nodes,
    input  logic [159:0] lines,
    input  logic         bist_done,
    input  logic         bist_fail,
    input  logic         bist_result_done,
    input  logic         bist_result_fail,
    input  logic [11:0]  bist_fail_mask
);

    localparam logic [7:0] ADDRESS_ID      = 8'h00;
    localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
    localparam logic [7:0] ADDRESS_SPARES  = 8'h08;
    localparam logic [7:0] ADDRESS_BUDGET  = 8'h0C;
    localparam logic [7:0] ADDRESS_STATUS  = 8'h10;
    localparam logic [7:0] ADDRESS_DROPS   = 8'h14;
    localparam logic [7:0] ADDRESS_RESULT  = 8'h18;
    localparam logic [7:0] ADDRESS_SEARCH  = 8'h1C;
    localparam logic [7:0] ADDRESS_BIST    = 8'h40;

    localparam logic [31:0] CHIP_ID = 32'h5241_0000 + 32'(LANES);

    // WRITE DECODE
    logic write_control;
    logic write_spares;
    logic write_budget;
    logic write_drops;

    assign write_control = register_write && register_address == ADDRESS_CONTROL;
    assign write_spares  = register_write && register_address == ADDRESS_SPARES;
    assign write_budget  = register_write && register_address == ADDRESS_BUDGET;
    assign write_drops   = register_write && register_address == ADDRESS_DROPS;

    // CONTROL, SPARES, BUDGET
    logic [3:0] rows_written;
    logic [3:0] columns_written;

    assign rows_written    = register_write_data[3:0];
    assign columns_written = register_write_data[11:8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            keep_map      <= 1'b0;
            soft_reset    <= 1'b0;
            spare_rows    <= 4'd8;
            spare_columns <= 4'd8;
            budget        <= 16'h1000;
        end else begin
            soft_reset <= write_control & register_write_data[1];
            if (write_control) begin
                keep_map <= register_write_data[0];
            end
            if (write_spares) begin
                spare_rows    <= rows_written > 4'd8 ? 4'd8 : rows_written;
                spare_columns <= columns_written > 4'd8 ? 4'd8 : columns_written;
            end
            if (write_budget) begin
                budget <= register_write_data[15:0];
            end
        end
    end

    // DROPS
    // A word dropped in the cycle of a clearing write is counted after the
    // clear, so no lost word goes unrecorded.
    logic [15:0] drop_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= 16'd0;
            dropped    <= 1'b0;
        end else if (write_drops) begin
            drop_count <= {15'd0, drop};
            dropped    <= drop;
        end else if (drop) begin
            dropped <= 1'b1;
            if (drop_count != 16'hFFFF) begin
                drop_count <= drop_count + 16'd1;
            end
        end
    end

    // RESULT OF THE LAST REGION
    // Lines past the line count read zero instead of a stale store entry. A
    // record whose last byte the tester samples at the edge where the soft
    // reset acts is still taken, and the soft reset clears result_valid.
    logic        result_valid;
    logic [2:0]  result_outcome;
    logic [4:0]  result_line_count;
    logic [8:0]  result_list_length;
    logic [7:0]  result_region;
    logic [2:0]  result_subtree;
    logic [15:0] result_nodes;
    logic [9:0]  result_lines [16];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else if (soft_clear) begin
            result_valid <= 1'b0;
        end else if (record_sent) begin
            result_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_outcome     <= 3'd0;
            result_line_count  <= 5'd0;
            result_list_length <= 9'd0;
            result_region      <= 8'd0;
            result_subtree     <= 3'd0;
            result_nodes       <= 16'd0;
        end else if (record_sent) begin
            result_outcome     <= outcome;
            result_line_count  <= line_count;
            result_list_length <= list_length;
            result_region      <= region;
            result_subtree     <= subtree;
            result_nodes       <= nodes;
        end
    end

    for (genvar i = 0; i < 16; i++) begin : g_line
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                result_lines[i] <= 10'd0;
            end else if (record_sent) begin
                result_lines[i] <= line_count > 5'(i) ? lines[10*i +: 10] : 10'd0;
            end
        end
    end

    // READ MUX
    logic [31:0] status;
    logic [31:0] line_pair;

    assign status = {24'd0, result_valid, bist_fail, bist_done, dropped, map_ready, phase};

    assign line_pair = {6'd0, result_lines[{register_address[4:2], 1'b1}],
                        6'd0, result_lines[{register_address[4:2], 1'b0}]};

    always_comb begin
        register_read_data = 32'd0;
        case (register_address)
            ADDRESS_ID:      register_read_data = CHIP_ID;
            ADDRESS_CONTROL: register_read_data = {31'd0, keep_map};
            ADDRESS_SPARES:  register_read_data = {20'd0, spare_columns, 4'd0, spare_rows};
            ADDRESS_BUDGET:  register_read_data = {16'd0, budget};
            ADDRESS_STATUS:  register_read_data = status;
            ADDRESS_DROPS:   register_read_data = {16'd0, drop_count};
            ADDRESS_RESULT:  register_read_data = {7'd0, result_list_length, 3'd0, result_line_count, 5'd0, result_outcome};
            ADDRESS_SEARCH:  register_read_data = {result_nodes, 5'd0, result_subtree, result_region};
            ADDRESS_BIST:    register_read_data = {4'd0, bist_fail_mask, 14'd0, bist_result_fail, bist_result_done};
            8'h20, 8'h24, 8'h28, 8'h2C,
            8'h30, 8'h34, 8'h38, 8'h3C: register_read_data = line_pair;
            default:         register_read_data = 32'd0;
        endcase
    end

endmodule
