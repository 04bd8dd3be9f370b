// Line store and result record sender.
module ra_result (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         soft_clear,
    input  logic         res_phase,
    input  logic         line_write,
    input  logic [3:0]   line_index,
    input  logic [9:0]   line_value,
    input  logic         start,
    input  logic [7:0]   region,
    input  logic [2:0]   outcome,
    input  logic         dropped,
    input  logic [4:0]   line_count,
    output logic         sent,              // last byte sampled at this edge
    output logic         done,
    output logic [159:0] lines,
    output logic [7:0]   res_data,
    output logic         res_valid
);

    // LINE STORE
    logic [9:0] store [16];

    for (genvar i = 0; i < 16; i++) begin : g_store
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                store[i] <= 10'd0;
            end else if (soft_clear) begin
                store[i] <= 10'd0;
            end else if (line_write && line_index == 4'(i)) begin
                store[i] <= line_value;
            end
        end

        assign lines[10*i +: 10] = store[i];
    end

    // HEADER
    logic       sending;
    logic [7:0] header_region;
    logic [7:0] header_status;
    logic [4:0] header_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_region <= 8'd0;
            header_status <= 8'd0;
            header_count  <= 5'd0;
        end else if (soft_clear) begin
            header_region <= 8'd0;
            header_status <= 8'd0;
            header_count  <= 5'd0;
        end else if (start) begin
            header_region <= region;
            header_status <= {4'd0, dropped, outcome};
            header_count  <= line_count;
        end
    end

    // BYTE SEQUENCE
    // byte_index counts 0, 1, 2 for the header, then line_number and
    // line_low step through the two bytes of each line.
    logic [1:0] byte_index;
    logic [3:0] line_number;
    logic       line_low;
    logic       last_byte;
    logic [9:0] line_selected;
    logic [7:0] next_byte;

    assign line_selected = store[line_number];

    assign last_byte = byte_index == 2'd3
                     ? line_low && 5'(line_number) + 5'd1 == header_count
                     : byte_index == 2'd2 && header_count == 5'd0;

    always_comb begin
        case (byte_index)
            2'd0:    next_byte = header_region;
            2'd1:    next_byte = header_status;
            2'd2:    next_byte = {3'd0, header_count};
            default: next_byte = line_low ? line_selected[7:0] : {line_selected[9], 6'd0, line_selected[8]};
        endcase
    end

    // The tester samples the last byte at the rising res_clk edge that ends
    // this cycle, so the record counts as sent at that edge, also when a soft
    // reset acts at it.
    assign sent = res_phase & res_valid & ~sending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending     <= 1'b0;
            byte_index  <= 2'd0;
            line_number <= 4'd0;
            line_low    <= 1'b0;
            res_data    <= 8'd0;
            res_valid   <= 1'b0;
            done        <= 1'b0;
        end else if (soft_clear) begin
            sending     <= 1'b0;
            byte_index  <= 2'd0;
            line_number <= 4'd0;
            line_low    <= 1'b0;
            res_data    <= 8'd0;
            res_valid   <= 1'b0;
            done        <= 1'b0;
        end else begin
            done <= sent;
            if (start) begin
                sending     <= 1'b1;
                byte_index  <= 2'd0;
                line_number <= 4'd0;
                line_low    <= 1'b0;
            end else if (res_phase) begin
                res_data  <= sending ? next_byte : 8'd0;
                res_valid <= sending;
                if (sending) begin
                    if (last_byte) begin
                        sending <= 1'b0;
                    end
                    if (byte_index != 2'd3) begin
                        byte_index <= byte_index + 2'd1;
                    end else begin
                        line_low <= ~line_low;
                        if (line_low) begin
                            line_number <= line_number + 4'd1;
                        end
                    end
                end
            end
        end
    end

endmodule
