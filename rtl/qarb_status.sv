// Status and error packets

module qarb_status #(
    parameter int NUM_QUEUES = 8
) (
    input  logic                        clk,
    input  logic                        reset,

    input  logic                        decode_error_valid,
    input  logic [7:0]                  decode_error_code,
    input  logic [4:0]                  decode_error_queue,
    input  logic [63:0]                 decode_error_word,
    input  logic                        token_error_valid,
    input  logic [7:0]                  token_error_code,
    input  logic [4:0]                  token_error_queue,
    input  logic [63:0]                 token_error_word,
    input  logic [1:0]                  beat_error_valid,
    input  logic [1:0][4:0]             beat_error_queue,

    input  logic                        status_request_valid,
    input  logic [4:0]                  status_request_queue,

    input  logic [NUM_QUEUES-1:0][7:0]  write_position,
    input  logic [NUM_QUEUES-1:0][7:0]  doorbell_position,
    input  logic [NUM_QUEUES-1:0][7:0]  read_position,
    input  logic [NUM_QUEUES-1:0][3:0]  head_count,
    input  logic [NUM_QUEUES-1:0]       enable,
    input  logic [NUM_QUEUES-1:0][7:0]  doorbell_base,
    input  logic [NUM_QUEUES-1:0][15:0] dropped_words,
    input  logic [NUM_QUEUES-1:0][1:0]  queue_priority,
    input  logic [NUM_QUEUES-1:0][7:0]  queue_slice,
    input  logic [5:0]                  free_slots,
    input  logic [2:0]                  generation,

    input  logic [1:0]                  status_grant,
    input  logic [1:0]                  status_taken,
    output logic [1:0]                  status_pending,
    output logic [1:0][255:0]           status_data
);

    localparam int ERROR_BITS = 8 + 5 + 64;
    localparam logic [2:0] TYPE_STATUS = 3'd4;
    localparam logic [2:0] TYPE_ERROR = 3'd7;

    logic [NUM_QUEUES-1:0][15:0] error_count;
    logic [NUM_QUEUES-1:0]       requested;
    logic [NUM_QUEUES-1:0]       formed;
    logic [NUM_QUEUES-1:0]       merged;
    logic                        decode_to_compute;

    // Count errors per queue
    // Up to four errors can name one queue in a cycle: decode, a token and a formed beat on each port.
    for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_count
        logic [2:0]  hits;
        logic [16:0] sum;

        assign hits = {2'd0, decode_error_valid && decode_error_queue == 5'(q)}
                    + {2'd0, token_error_valid && token_error_queue == 5'(q)}
                    + {2'd0, beat_error_valid[0] && beat_error_queue[0] == 5'(q)}
                    + {2'd0, beat_error_valid[1] && beat_error_queue[1] == 5'(q)};
        assign sum = {1'b0, error_count[q]} + {14'd0, hits};

        always_ff @(posedge clk) begin
            if (reset) begin
                error_count[q] <= 16'd0;
            end else begin
                error_count[q] <= sum[16] ? 16'hffff : sum[15:0];
            end
        end
    end

    // Collect status requests
    // A request for a queue whose packet is being picked, or is held and not being taken, merges into that packet.
    always_ff @(posedge clk) begin
        for (int q = 0; q < NUM_QUEUES; q++) begin
            if (reset) begin
                requested[q] <= 1'b0;
            end else begin
                requested[q] <= (requested[q] & ~formed[q])
                              | (status_request_valid && status_request_queue == 5'(q) && !merged[q]);
            end
        end
    end

    // Route decode errors
    // Queue numbers past the last queue go to the compute port with the token errors.
    assign decode_to_compute = decode_error_queue > 5'd1;

    for (genvar p = 0; p < 2; p++) begin : g_port
        localparam int FIRST = (p == 0) ? 0 : 2;
        localparam int COUNT = (p == 0) ? 2 : NUM_QUEUES - 2;

        logic [ERROR_BITS-1:0] waiting [4];
        logic [1:0]            head;
        logic [2:0]            fill;
        logic [2:0]            queued;
        logic                  first_push;
        logic                  second_push;
        logic [ERROR_BITS-1:0] first_error;
        logic [ERROR_BITS-1:0] second_error;
        logic                  first_fits;
        logic                  second_fits;
        logic [1:0]            tail;
        logic                  pop;

        logic                  packet_valid;
        logic                  packet_error;
        logic                  in_flight;
        logic                  packet_free;
        logic [COUNT-1:0]      candidates;
        logic [COUNT-1:0]      chosen;
        logic [4:0]            chosen_queue;
        logic [255:0]          report;
        logic [ERROR_BITS-1:0] oldest;
        logic                  held_match;

        // Queue up to four errors
        // The error already formed for the port counts as one of the four. A second error in one cycle can only come
        // from a token, so it goes behind the decode error.
        if (p == 0) begin : g_graphics_errors
            assign first_push = decode_error_valid & ~decode_to_compute;
            assign second_push = 1'b0;
        end else begin : g_compute_errors
            assign first_push = decode_error_valid & decode_to_compute;
            assign second_push = token_error_valid;
        end

        assign first_error = {decode_error_code, decode_error_queue, decode_error_word};
        assign second_error = {token_error_code, token_error_queue, token_error_word};
        assign queued = fill + {2'd0, packet_valid & packet_error};
        assign first_fits = first_push & queued != 3'd4;
        assign second_fits = second_push & (queued + {2'd0, first_fits}) != 3'd4;
        assign tail = head + fill[1:0];
        assign pop = packet_free & fill != 3'd0;

        always_ff @(posedge clk) begin
            if (first_fits) begin
                waiting[tail] <= first_error;
            end
            if (second_fits) begin
                waiting[tail + {1'b0, first_fits}] <= second_error;
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                head <= 2'd0;
                fill <= 3'd0;
            end else begin
                if (pop) begin
                    head <= head + 2'd1;
                end
                fill <= fill + {2'd0, first_fits} + {2'd0, second_fits} - {2'd0, pop};
            end
        end

        // Pick the lowest queue that asked for status
        assign candidates = requested[FIRST +: COUNT];
        assign chosen = (fill == 3'd0) ? candidates & ~(candidates - 1'b1) : '0;

        assign formed[FIRST +: COUNT] = packet_free ? chosen : '0;

        // Match the held status packet
        assign held_match = packet_valid & ~packet_error & ~status_taken[p] & status_data[p][4:0] == status_request_queue;
        assign merged[FIRST +: COUNT] = formed[FIRST +: COUNT] | {COUNT{held_match}};

        // Form the next packet
        always_comb begin
            chosen_queue = 5'd0;
            report = '0;
            for (int i = 0; i < COUNT; i++) begin
                if (chosen[i]) begin
                    chosen_queue = 5'(FIRST + i);
                    report[18:0] = {queue_slice[FIRST+i], queue_priority[FIRST+i], enable[FIRST+i], TYPE_STATUS, chosen_queue};
                    report[99:64] = {doorbell_base[FIRST+i], head_count[FIRST+i], read_position[FIRST+i],
                                     doorbell_position[FIRST+i], write_position[FIRST+i]};
                    report[159:128] = {error_count[FIRST+i], dropped_words[FIRST+i]};
                    report[200:192] = {generation, free_slots};
                end
            end
        end

        assign oldest = waiting[head];
        assign packet_free = ~packet_valid | status_taken[p];

        // Hold the packet until it is taken
        always_ff @(posedge clk) begin
            if (reset) begin
                packet_valid <= 1'b0;
                packet_error <= 1'b0;
                in_flight <= 1'b0;
            end else begin
                if (packet_free) begin
                    packet_valid <= pop | (|chosen);
                    packet_error <= pop;
                end
                in_flight <= status_grant[p] | (in_flight & ~status_taken[p]);
            end
        end

        always_ff @(posedge clk) begin
            if (pop) begin
                status_data[p] <= {128'd0, oldest[63:0], 48'd0, oldest[ERROR_BITS-1 -: 8], TYPE_ERROR, oldest[64 +: 5]};
            end else if (packet_free && |chosen) begin
                status_data[p] <= report;
            end
        end

        assign status_pending[p] = packet_valid & ~in_flight;

        // Check the handshake
        always_ff @(posedge clk) begin
            if (!reset) begin
                assert (!status_grant[p] || status_pending[p]);
                assert (!status_taken[p] || in_flight);
            end
        end
    end

endmodule
