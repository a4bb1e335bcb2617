// Ingress crossing FIFO
module qarb_async_fifo #(
    parameter int WIDTH = 64,
    parameter bit TRACK_PACKETS = 1'b0,
    parameter int NUM_QUEUES = 8
) (
    input  logic             write_clk,
    input  logic             write_reset,
    input  logic             write_hold,
    input  logic             write_clear,
    input  logic             write_valid,
    output logic             write_ready,
    input  logic [WIDTH-1:0] write_data,

    input  logic             clk,
    input  logic             reset,
    input  logic             read_clear,
    output logic             read_valid,
    input  logic             read_ready,
    output logic [WIDTH-1:0] read_data,
    output logic             empty
);

    localparam int DEPTH = 8;

    function automatic logic [3:0] gray_encode(input logic [3:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [3:0] gray_decode(input logic [3:0] gray);
        logic [3:0] value;
        value[3] = gray[3];
        value[2] = value[3] ^ gray[2];
        value[1] = value[2] ^ gray[1];
        value[0] = value[1] ^ gray[0];
        return value;
    endfunction

    logic [WIDTH-1:0] storage [DEPTH];

    logic [3:0] write_pointer;
    logic [3:0] write_gray;
    logic [3:0] write_pointer_next;
    logic [3:0] read_gray_synced;
    logic [3:0] occupancy;
    logic       accept;
    logic       store;
    logic       dropping;

    logic [3:0] read_pointer;
    logic [3:0] read_gray;
    logic [3:0] write_gray_synced;
    logic       storage_empty;
    logic       load;

    // Write side

    assign accept = write_valid && write_ready;
    assign store = accept && !dropping;
    assign write_pointer_next = write_pointer + {3'd0, store};
    assign occupancy = write_pointer_next - gray_decode(read_gray_synced);

    qarb_sync #(
        .WIDTH (4)
    ) u_read_pointer_sync (
        .clk      (write_clk),
        .data_in  (read_gray),
        .data_out (read_gray_synced)
    );

    // Store the word
    always_ff @(posedge write_clk) begin
        if (store) begin
            storage[write_pointer[2:0]] <= write_data;
        end
    end

    // Move the write pointer
    // Only a clear while both domains are in reset may move it by more than one Gray step.
    always_ff @(posedge write_clk) begin
        if (write_clear) begin
            write_pointer <= 4'd0;
            write_gray <= 4'd0;
        end
        else if (store) begin
            write_pointer <= write_pointer_next;
            write_gray <= gray_encode(write_pointer_next);
        end
    end

    // Offer room for the next cycle
    // The synchronized read pointer lags, so the room counted here is never more than the room there is.
    always_ff @(posedge write_clk) begin
        if (write_reset) begin
            write_ready <= 1'b0;
        end
        else begin
            write_ready <= !write_hold && occupancy < 4'(DEPTH);
        end
    end

    // Follow packet lengths
    // After a core reset stops the writer in mid-packet, the rest of that packet is accepted and dropped, so the reader restarts on a header.
    if (TRACK_PACKETS) begin : g_tracker
        logic [7:0] remaining;
        logic [7:0] remaining_next;
        logic [7:0] payload;

        always_comb begin
            if (write_data[4:0] >= 5'(NUM_QUEUES) || write_data[7:5] >= 3'd5) begin
                payload = 8'd0;
            end
            else if (write_data[7:5] == 3'd0) begin
                payload = {6'd0, write_data[9:8]};
            end
            else if (write_data[7:5] == 3'd1) begin
                payload = 8'd128;
            end
            else begin
                payload = 8'd0;
            end
        end

        always_comb begin
            if (!accept) begin
                remaining_next = remaining;
            end
            else if (remaining == 8'd0) begin
                remaining_next = payload;
            end
            else begin
                remaining_next = remaining - 8'd1;
            end
        end

        always_ff @(posedge write_clk) begin
            if (write_reset) begin
                remaining <= 8'd0;
                dropping <= 1'b0;
            end
            else begin
                remaining <= remaining_next;
                dropping <= (write_hold && remaining != 8'd0) || (dropping && remaining_next != 8'd0);
            end
        end
    end
    else begin : g_no_tracker
        assign dropping = 1'b0;
    end

    // Read side

    qarb_sync #(
        .WIDTH (4)
    ) u_write_pointer_sync (
        .clk      (clk),
        .data_in  (write_gray),
        .data_out (write_gray_synced)
    );

    assign storage_empty = read_gray == write_gray_synced;
    assign load = !storage_empty && (reset || !read_valid || read_ready);
    assign empty = storage_empty && !read_valid;

    // Move the read pointer
    // During a core reset the reader discards one word a cycle until the frozen writer is caught up.
    always_ff @(posedge clk) begin
        if (read_clear) begin
            read_pointer <= 4'd0;
            read_gray <= 4'd0;
        end
        else if (load) begin
            read_pointer <= read_pointer + 4'd1;
            read_gray <= gray_encode(read_pointer + 4'd1);
        end
    end

    // Hold the word for decode
    always_ff @(posedge clk) begin
        if (reset || read_clear) begin
            read_valid <= 1'b0;
        end
        else if (load) begin
            read_valid <= 1'b1;
        end
        else if (read_ready) begin
            read_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset && load) begin
            read_data <= storage[read_pointer[2:0]];
        end
    end

endmodule
