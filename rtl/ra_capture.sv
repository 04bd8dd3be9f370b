// Fail bus input registers and the asynchronous FIFO into the core clock domain.
module ra_capture (
    input  logic        fail_clk,
    input  logic        fail_rst_n,
    input  logic [31:0] fail_data,
    input  logic [8:0]  fail_row,
    input  logic [3:0]  fail_col,
    input  logic        fail_valid,
    input  logic        fail_end,

    input  logic        core_clk,
    input  logic        core_hard_rst_n,
    input  logic        accept,             // core is in CAPTURE
    output logic        beat_valid,
    output logic        beat_fail,
    output logic        beat_end,
    output logic [31:0] beat_data,
    output logic [8:0]  beat_row,
    output logic [3:0]  beat_col,
    output logic        drop
);

    localparam int WIDTH = 47;

    // FAIL BUS INPUT REGISTERS
    logic [WIDTH-1:0] input_beat;

    always_ff @(posedge fail_clk or negedge fail_rst_n) begin
        if (!fail_rst_n) begin
            input_beat <= '0;
        end else begin
            input_beat <= {fail_end, fail_valid, fail_col, fail_row, fail_data};
        end
    end

    logic input_stored;
    assign input_stored = input_beat[45] | input_beat[46];

    // WRITE SIDE
    logic [WIDTH-1:0] slots [8];
    logic [3:0]       write_binary;
    logic [3:0]       write_gray;
    logic [3:0]       write_binary_next;
    logic [3:0]       read_gray_synced;
    logic             full;

    assign write_binary_next = write_binary + 4'd1;
    assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};

    always_ff @(posedge fail_clk or negedge fail_rst_n) begin
        if (!fail_rst_n) begin
            write_binary <= '0;
            write_gray   <= '0;
            for (int i = 0; i < 8; i++) begin
                slots[i] <= '0;
            end
        end else if (input_stored && !full) begin
            slots[write_binary[2:0]] <= input_beat;
            write_binary             <= write_binary_next;
            write_gray               <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // POINTER SYNCHRONIZERS
    logic [3:0] read_gray;
    logic [3:0] write_gray_synced;

    for (genvar i = 0; i < 4; i++) begin : g_pointer_sync
        ra_sync u_write_to_core (
            .clk      (core_clk),
            .rst_n    (core_hard_rst_n),
            .data_in  (write_gray[i]),
            .data_out (write_gray_synced[i])
        );

        ra_sync u_read_to_fail (
            .clk      (fail_clk),
            .rst_n    (fail_rst_n),
            .data_in  (read_gray[i]),
            .data_out (read_gray_synced[i])
        );
    end

    // READ SIDE
    // Slots are read only below the synchronized write pointer, so a slot is
    // stable for at least one core cycle before it is sampled here.
    logic [3:0]       read_binary;
    logic [3:0]       read_binary_next;
    logic             pop_phase;
    logic             pop;
    logic             beat_present;
    logic [WIDTH-1:0] popped;
    logic [7:0]       read_slot;        // one-hot slot select, low 24 bits of a beat
    logic [7:0]       read_slot_n;      // inverted copy, high 23 bits of a beat
    logic [WIDTH-1:0] head;

    // The read pointer is decoded into one-hot registers, so the slot select
    // does not start from a binary pointer with a hundred loads. The second
    // copy is held inverted, because yosys merges identical flops.
    always_comb begin
        head = '0;
        for (int i = 0; i < 8; i++) begin
            head[23:0]       = head[23:0] | (slots[i][23:0] & {24{read_slot[i]}});
            head[WIDTH-1:24] = head[WIDTH-1:24] | (slots[i][WIDTH-1:24] & {(WIDTH - 24){!read_slot_n[i]}});
        end
    end

    assign read_binary_next = read_binary + 4'd1;
    assign pop = !pop_phase && read_gray != write_gray_synced;

    always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
        if (!core_hard_rst_n) begin
            pop_phase    <= 1'b0;
            read_binary  <= '0;
            read_gray    <= '0;
            beat_present <= 1'b0;
            popped       <= '0;
            read_slot    <= 8'b0000_0001;
            read_slot_n  <= 8'b1111_1110;
        end else begin
            pop_phase    <= !pop_phase;
            beat_present <= pop;
            if (pop) begin
                popped      <= head;
                read_binary <= read_binary_next;
                read_gray   <= read_binary_next ^ (read_binary_next >> 1);
                read_slot   <= {read_slot[6:0], read_slot[7]};
                read_slot_n <= {read_slot_n[6:0], read_slot_n[7]};
            end
        end
    end

    assign beat_data  = popped[31:0];
    assign beat_row   = popped[40:32];
    assign beat_col   = popped[44:41];
    assign beat_fail  = popped[45];
    assign beat_end   = popped[46];
    assign beat_valid = beat_present & accept;

    // DROPS
    always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
        if (!core_hard_rst_n) begin
            drop <= 1'b0;
        end else begin
            drop <= beat_present & beat_fail & ~accept;
        end
    end

endmodule
