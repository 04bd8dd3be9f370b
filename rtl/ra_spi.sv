// SPI mode 0 register port with its handshake into the core clock domain.
module ra_spi (
    input  logic        spi_clk,            // spi_sclk after the test clock mux
    input  logic        spi_rst_n,          // frame reset
    input  logic        rst_n,              // chip reset
    input  logic        spi_mosi,
    output logic        spi_miso,
    input  logic        core_clk,
    input  logic        core_hard_rst_n,
    output logic [7:0]  register_address,
    output logic        register_write,
    output logic [31:0] register_write_data,
    input  logic [31:0] register_read_data,
    input  logic [31:0] log_read_data
);

    localparam logic [7:0] COMMAND_WRITE = 8'h02;
    localparam logic [7:0] COMMAND_READ  = 8'h03;

    // FRAME STATE
    logic [5:0]  bit_count;                 // bits sampled in this frame
    logic [30:0] shift_in;
    logic        frame_write;
    logic        frame_read;
    logic [7:0]  frame_address;
    logic [31:0] shift_out;
    logic [7:0]  received_byte;
    logic [31:0] received_word;
    logic [31:0] read_hold;
    logic        read_ready;

    assign received_byte = {shift_in[6:0], spi_mosi};
    assign received_word = {shift_in, spi_mosi};

    always_ff @(posedge spi_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            bit_count     <= 6'd0;
            shift_in      <= 31'd0;
            frame_write   <= 1'b0;
            frame_read    <= 1'b0;
            frame_address <= 8'd0;
        end else begin
            shift_in <= received_word[30:0];
            if (bit_count != 6'd63) begin
                bit_count <= bit_count + 6'd1;
            end
            if (bit_count == 6'd7) begin
                frame_write <= received_byte == COMMAND_WRITE;
                frame_read  <= received_byte == COMMAND_READ;
            end
            if (bit_count == 6'd15) begin
                frame_address <= received_byte;
            end
        end
    end

    // READ DATA OUT
    // The first data bit is launched by the edge that samples the last dummy
    // bit, and zeros follow the last one, so spi_miso is low outside the data.
    always_ff @(posedge spi_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            shift_out <= 32'd0;
        end else if (bit_count == 6'd23 && frame_read && read_ready) begin
            shift_out <= read_hold;
        end else begin
            shift_out <= {shift_out[30:0], 1'b0};
        end
    end

    assign spi_miso = shift_out[31];

    // REQUEST
    // These flops are cleared only by the chip reset. A write whose last bit
    // has been sampled is applied even if spi_cs_n rises at once.
    logic        request_toggle;
    logic        request_write;
    logic [7:0]  request_address;
    logic [31:0] request_data;

    always_ff @(posedge spi_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_toggle  <= 1'b0;
            request_write   <= 1'b0;
            request_address <= 8'd0;
            request_data    <= 32'd0;
        end else if (bit_count == 6'd15 && frame_read) begin
            request_toggle  <= ~request_toggle;
            request_write   <= 1'b0;
            request_address <= received_byte;
        end else if (bit_count == 6'd47 && frame_write) begin
            request_toggle  <= ~request_toggle;
            request_write   <= 1'b1;
            request_address <= frame_address;
            request_data    <= received_word;
        end
    end

    // ACKNOWLEDGE INTO THE SPI DOMAIN
    logic        acknowledge_toggle;
    logic        acknowledge_sync;

    ra_sync u_acknowledge_sync (
        .clk      (spi_clk),
        .rst_n    (rst_n),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_sync)
    );

    assign read_ready = acknowledge_sync == request_toggle;

    // CORE SIDE
    logic request_sync;
    logic request_seen;
    logic request_new;
    logic pending_write;
    logic pending_read;

    ra_sync u_request_sync (
        .clk      (core_clk),
        .rst_n    (core_hard_rst_n),
        .data_in  (request_toggle),
        .data_out (request_sync)
    );

    assign request_new = request_sync != request_seen;

    // Address and data are stable here, because the SPI side changes them only
    // with the next toggle.
    always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
        if (!core_hard_rst_n) begin
            request_seen        <= 1'b0;
            pending_write       <= 1'b0;
            pending_read        <= 1'b0;
            register_address    <= 8'd0;
            register_write_data <= 32'd0;
        end else begin
            request_seen  <= request_sync;
            pending_write <= request_new & request_write;
            pending_read  <= request_new & ~request_write;
            if (request_new) begin
                register_address    <= request_address;
                register_write_data <= request_data;
            end
        end
    end

    assign register_write = pending_write;

    always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
        if (!core_hard_rst_n) begin
            read_hold <= 32'd0;
        end else if (pending_read) begin
            read_hold <= register_read_data | log_read_data;
        end
    end

    // Writes are acknowledged too, so that the toggles stay equal only while
    // no request is open.
    always_ff @(posedge core_clk or negedge core_hard_rst_n) begin
        if (!core_hard_rst_n) begin
            acknowledge_toggle <= 1'b0;
        end else if (pending_read || pending_write) begin
            acknowledge_toggle <= request_seen;
        end
    end

endmodule
