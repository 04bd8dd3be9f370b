// March C- memory BIST sequencer for the twelve macros.
module ra_mbist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        soft_clear,
    input  logic        mbist_start,
    input  logic        mbist_stop,
    output logic        mbist_done,
    output logic        bist_enable,
    output logic        bist_memory_enable,
    output logic        bist_write,
    output logic        bist_read,
    output logic [8:0]  bist_address,
    output logic        bist_data,
    output logic        bist_check,
    output logic        bist_expect,
    input  logic [11:0] bist_mismatch,
    output logic [11:0] mismatch_seen,
    output logic        bist_done,
    output logic        bist_fail,
    output logic        bist_result_done,
    output logic        bist_result_fail,
    output logic [11:0] bist_fail_mask
);

    typedef enum logic [2:0] {
        STAGE_IDLE,
        STAGE_ISSUE,
        STAGE_TAIL,
        STAGE_RELEASE,
        STAGE_DRAIN
    } stage_t;

    // The compare sites register their mismatch, and so does this unit, so a
    // mismatch sent up to three cycles after the last check is seen here up to
    // four cycles after it. The drain covers the check cycle and those four.
    localparam logic [2:0] DRAIN_CYCLES = 3'd5;

    stage_t      stage;
    logic        stopped;
    logic [2:0]  drain_count;
    logic        finish;
    logic [11:0] run_mask;

    // MARCH POSITION
    // element, address and second give the access issued at the next edge.
    // Elements 1 to 4 read and then write each address.
    logic [2:0] element;
    logic [8:0] address;
    logic       second;
    logic       paired;
    logic       descending;
    logic       read_value;
    logic       last_address;
    logic       last_access;
    logic       access_write;
    logic       access_data;

    assign paired       = element != 3'd0 && element != 3'd5;
    assign descending   = element >= 3'd3;
    assign read_value   = element == 3'd2 || element == 3'd4;
    assign last_address = descending ? address == 9'd0 : address == 9'd511;
    assign last_access  = element == 3'd5 && last_address;
    assign access_write = element == 3'd0 || second;
    assign access_data  = element == 3'd0 ? 1'b0 : read_value ^ second;

    // SEQUENCER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage       <= STAGE_IDLE;
            stopped     <= 1'b0;
            drain_count <= 3'd0;
            element     <= 3'd0;
            address     <= 9'd0;
            second      <= 1'b0;
        end else if (soft_clear) begin
            stage       <= STAGE_IDLE;
            stopped     <= 1'b0;
            drain_count <= 3'd0;
            element     <= 3'd0;
            address     <= 9'd0;
            second      <= 1'b0;
        end else begin
            case (stage)
                STAGE_IDLE: begin
                    if (mbist_start) begin
                        stage   <= STAGE_ISSUE;
                        stopped <= 1'b0;
                        element <= 3'd0;
                        address <= 9'd0;
                        second  <= 1'b0;
                    end
                end
                STAGE_ISSUE: begin
                    if (mbist_stop) begin
                        stage   <= STAGE_TAIL;
                        stopped <= 1'b1;
                    end else if (paired && !second) begin
                        second <= 1'b1;
                    end else begin
                        second <= 1'b0;
                        if (last_access) begin
                            stage <= STAGE_TAIL;
                        end else if (last_address) begin
                            element <= element + 3'd1;
                            address <= element >= 3'd2 ? 9'd511 : 9'd0;
                        end else if (descending) begin
                            address <= address - 9'd1;
                        end else begin
                            address <= address + 9'd1;
                        end
                    end
                end
                STAGE_TAIL: begin
                    stage <= STAGE_RELEASE;
                    if (mbist_stop) begin
                        stopped <= 1'b1;
                    end
                end
                STAGE_RELEASE: begin
                    stage       <= STAGE_DRAIN;
                    drain_count <= DRAIN_CYCLES;
                    if (mbist_stop) begin
                        stopped <= 1'b1;
                    end
                end
                STAGE_DRAIN: begin
                    drain_count <= drain_count - 3'd1;
                    if (drain_count == 3'd1) begin
                        stage <= STAGE_IDLE;
                    end
                    if (mbist_stop) begin
                        stopped <= 1'b1;
                    end
                end
                default: begin
                    stage <= STAGE_IDLE;
                end
            endcase
        end
    end

    assign finish = stage == STAGE_DRAIN && drain_count == 3'd1;

    // BIST BUS
    // bist_enable rises one idle cycle before the first access and falls one
    // idle cycle after the last, as the macros require. read_expect keeps the
    // data of each read apart from bist_data, which drives every macro input.
    logic issue;
    logic read_expect;

    assign issue = stage == STAGE_ISSUE && !mbist_stop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enable        <= 1'b0;
            bist_memory_enable <= 1'b0;
            bist_write         <= 1'b0;
            bist_read          <= 1'b0;
            bist_address       <= 9'd0;
            bist_data          <= 1'b0;
            read_expect        <= 1'b0;
        end else if (soft_clear) begin
            bist_enable        <= 1'b0;
            bist_memory_enable <= 1'b0;
            bist_write         <= 1'b0;
            bist_read          <= 1'b0;
            bist_address       <= 9'd0;
            bist_data          <= 1'b0;
            read_expect        <= 1'b0;
        end else begin
            if (stage == STAGE_IDLE && mbist_start) begin
                bist_enable <= 1'b1;
            end else if (stage == STAGE_RELEASE) begin
                bist_enable <= 1'b0;
            end
            bist_memory_enable <= issue;
            bist_write         <= issue & access_write;
            bist_read          <= issue & ~access_write;
            if (issue) begin
                bist_address <= address;
                bist_data    <= access_data;
            end
            if (issue && !access_write) begin
                read_expect <= access_data;
            end
        end
    end

    // COMPARE PIPELINE
    logic check_delay;
    logic expect_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_delay  <= 1'b0;
            expect_delay <= 1'b0;
            bist_check   <= 1'b0;
            bist_expect  <= 1'b0;
        end else if (soft_clear) begin
            check_delay  <= 1'b0;
            expect_delay <= 1'b0;
            bist_check   <= 1'b0;
            bist_expect  <= 1'b0;
        end else begin
            check_delay  <= bist_read;
            expect_delay <= read_expect;
            bist_check   <= check_delay;
            bist_expect  <= expect_delay;
        end
    end

    // FAILING MACROS OF THIS RUN
    // bist_mismatch comes from registers beside the far macros and is
    // registered here before any logic, so each way is one wire in a cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mismatch_seen <= 12'd0;
        end else if (soft_clear) begin
            mismatch_seen <= 12'd0;
        end else begin
            mismatch_seen <= bist_mismatch;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_mask <= 12'd0;
        end else if (soft_clear) begin
            run_mask <= 12'd0;
        end else if (stage == STAGE_IDLE && mbist_start) begin
            run_mask <= 12'd0;
        end else if (stage != STAGE_IDLE) begin
            run_mask <= run_mask | mismatch_seen;
        end
    end

    // PINS AND RESULT
    logic run_fail;

    assign run_fail = (run_mask | mismatch_seen) != 12'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mbist_done <= 1'b0;
        end else if (soft_clear) begin
            mbist_done <= 1'b0;
        end else begin
            mbist_done <= finish;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_done        <= 1'b0;
            bist_fail        <= 1'b0;
            bist_result_done <= 1'b0;
            bist_result_fail <= 1'b0;
            bist_fail_mask   <= 12'd0;
        end else if (finish && !stopped && !mbist_stop) begin
            bist_done        <= 1'b1;
            bist_fail        <= run_fail;
            bist_result_done <= 1'b1;
            bist_result_fail <= run_fail;
            bist_fail_mask   <= run_mask | mismatch_seen;
        end else if (mbist_stop || (stage == STAGE_IDLE && mbist_start)) begin
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
        end
    end

endmodule
