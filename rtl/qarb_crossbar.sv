// Output crossbar

module qarb_crossbar #(
    parameter int NUM_QUEUES = 8
) (
    input  logic                         clk,
    input  logic                         reset,

    input  logic [NUM_QUEUES-1:0]        grant,
    input  logic [1:0]                   status_grant,
    input  logic [NUM_QUEUES-1:0][255:0] beat_data,
    input  logic [1:0][255:0]            status_data,
    input  logic [1:0]                   chain_valid,
    input  logic [1:0][255:0]            chain_data,
    input  logic [2:0]                   generation,
    input  logic [1:0]                   final_ready,
    input  logic [1:0][1:0]              port_occupancy,

    output logic [1:0]                   final_valid,
    output logic [1:0][255:0]            final_data,
    output logic [1:0][4:0]              final_queue,
    output logic [1:0][1:0]              final_kind,
    output logic [1:0]                   final_boundary,
    output logic [1:0]                   final_last,
    output logic [1:0][15:0]             final_token,

    output logic [1:0]                   chain_advance,
    output logic [1:0]                   status_taken,
    output logic [1:0]                   room_for_one,
    output logic [1:0]                   room_for_two,
    output logic [1:0]                   beat_error_valid,
    output logic [1:0][4:0]              beat_error_queue
);

    localparam logic [2:0] TYPE_LOAD = 3'd2;
    localparam logic [2:0] TYPE_STATUS = 3'd4;
    localparam logic [2:0] TYPE_ABORT = 3'd5;
    localparam logic [2:0] TYPE_ERROR = 3'd7;
    localparam logic [7:0] CODE_UNMAPPED = 8'd8;
    localparam logic [7:0] CODE_ABORT = 8'd9;
    localparam logic [1:0] KIND_COMMAND = 2'd0;
    localparam logic [1:0] KIND_CONTEXT = 2'd1;
    localparam logic [1:0] KIND_STATUS = 2'd2;
    localparam logic [1:0] KIND_ERROR = 2'd3;

    logic [NUM_QUEUES-1:0] granted;
    logic [1:0]            status_granted;

    // Register the grants
    always_ff @(posedge clk) begin
        if (reset) begin
            granted <= '0;
            status_granted <= 2'b00;
        end else begin
            granted <= grant;
            status_granted <= status_grant;
        end
    end

    for (genvar p = 0; p < 2; p++) begin : g_port
        localparam int FIRST = (p == 0) ? 0 : 2;
        localparam int COUNT = (p == 0) ? 2 : NUM_QUEUES - 2;
        localparam int GROUPS = (COUNT + 3) / 4;

        logic [GROUPS-1:0] group_valid;
        logic [255:0]      group_data [GROUPS];
        logic              status_item;

        logic              item_valid;
        logic [255:0]      item_data;
        logic [63:0]       item_word;
        logic [2:0]        item_type;
        logic              item_load;
        logic              item_mapped;
        logic              item_error;
        logic [7:0]        error_code;
        logic [255:0]      error_data;
        logic [1:0]        item_kind;
        logic              item_boundary;

        logic              streaming;
        logic [4:0]        beat_index;
        logic [4:0]        stream_queue;
        logic              stream_boundary;
        logic [1:0]        stream_context;
        logic [4:0]        stream_slot;
        logic              last_beat;

        logic              accept;
        logic              take_chain;
        logic              take_item;
        logic              remaining_large;
        logic [1:0]        remaining;
        logic [2:0]        funnel;
        logic [2:0]        count;
        logic              item_blocks;

        // Capture in the group stages
        // A group captures its granted queue's words in the cycle after the grant, because the queue holds them no longer.
        for (genvar g = 0; g < GROUPS; g++) begin : g_group
            localparam int LOW = FIRST + 4 * g;
            localparam int HIGH = (LOW + 3 < FIRST + COUNT) ? LOW + 3 : FIRST + COUNT - 1;

            logic         capture;
            logic [255:0] selected;

            always_comb begin
                capture = 1'b0;
                selected = '0;
                for (int q = LOW; q <= HIGH; q++) begin
                    capture = capture | granted[q];
                    selected = selected | (granted[q] ? beat_data[q] : '0);
                end
            end

            always_ff @(posedge clk) begin
                if (capture) begin
                    group_data[g] <= selected;
                end
            end

            always_ff @(posedge clk) begin
                if (reset) begin
                    group_valid[g] <= 1'b0;
                end else begin
                    group_valid[g] <= capture | (group_valid[g] & ~take_item);
                end
            end
        end

        // Mark a granted status packet
        always_ff @(posedge clk) begin
            if (reset) begin
                status_item <= 1'b0;
            end else begin
                status_item <= status_granted[p] | (status_item & ~take_item);
            end
        end

        // Select the waiting item
        // Flow control leaves at most one item waiting, so the stages are simply ORed.
        always_comb begin
            item_data = status_item ? status_data[p] : '0;
            for (int g = 0; g < GROUPS; g++) begin
                item_data = item_data | (group_valid[g] ? group_data[g] : '0);
            end
        end

        assign item_valid = |group_valid | status_item;
        assign item_word = item_data[63:0];
        assign item_type = item_word[7:5];

        // Decode the item
        assign item_load = ~status_item & item_type == TYPE_LOAD;
        assign item_mapped = item_load & item_word[21];
        assign item_error = ~status_item & (item_type == TYPE_ABORT | (item_load & ~item_word[21]));
        assign error_code = (item_type == TYPE_ABORT) ? CODE_ABORT : CODE_UNMAPPED;
        assign error_data = {128'd0, item_word, 48'd0, error_code, TYPE_ERROR, item_word[4:0]};

        always_comb begin
            if (status_item) begin
                item_kind = (item_type == TYPE_STATUS) ? KIND_STATUS : KIND_ERROR;
            end else if (item_error) begin
                item_kind = KIND_ERROR;
            end else begin
                item_kind = KIND_COMMAND;
            end
        end

        assign item_boundary = ~status_item & (item_word[10] | item_type == TYPE_ABORT);

        // Take from the chain or the item
        // A mapped load leaves the item stage together with its first chain beat, and the chain then runs for 31 more.
        assign accept = ~final_valid[p] | final_ready[p];
        assign take_chain = accept & chain_valid[p] & (streaming | (item_valid & item_mapped));
        assign take_item = accept & item_valid & ~streaming & (~item_mapped | chain_valid[p]);
        assign last_beat = streaming & beat_index == 5'd31;

        // Load the final stage
        always_ff @(posedge clk) begin
            if (reset) begin
                final_valid[p] <= 1'b0;
            end else begin
                final_valid[p] <= take_chain | take_item | (final_valid[p] & ~final_ready[p]);
            end
        end

        always_ff @(posedge clk) begin
            if (take_chain) begin
                final_data[p] <= chain_data[p];
                final_queue[p] <= streaming ? stream_queue : item_word[4:0];
                final_kind[p] <= KIND_CONTEXT;
                final_boundary[p] <= last_beat & stream_boundary;
                final_last[p] <= last_beat;
                final_token[p] <= last_beat ? {1'b0, stream_context, stream_queue, generation, stream_slot} : 16'd0;
            end else if (take_item) begin
                final_data[p] <= item_error ? error_data : item_data;
                final_queue[p] <= item_word[4:0];
                final_kind[p] <= item_kind;
                final_boundary[p] <= item_boundary;
                final_last[p] <= 1'b0;
                final_token[p] <= 16'd0;
            end
        end

        // Follow the load in progress
        always_ff @(posedge clk) begin
            if (reset) begin
                streaming <= 1'b0;
            end else if (take_item & item_mapped) begin
                streaming <= 1'b1;
            end else if (take_chain & last_beat) begin
                streaming <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (take_item & item_mapped) begin
                beat_index <= 5'd1;
                stream_queue <= item_word[4:0];
                stream_boundary <= item_word[10];
                stream_context <= item_word[12:11];
                stream_slot <= item_word[20:16];
            end else if (take_chain) begin
                beat_index <= beat_index + 5'd1;
            end
        end

        // Work out room for a grant
        // A granted beat reaches the group stage whatever ready does, so the arbiter grants only when it fits. The chain
        // beats and the item ahead of it must have left the item stage by then, and at most five beats may sit in the
        // group stage, the final stage, the skid buffer and the output register, one granted last cycle included.
        assign remaining_large = streaming & beat_index[4:1] != 4'b1111;
        assign remaining = streaming ? {~beat_index[0], beat_index[0]} : 2'd0;
        assign funnel = {1'b0, remaining} + {2'd0, item_valid};
        assign count = funnel + {2'd0, final_valid[p]} + {1'b0, port_occupancy[p]};
        assign item_blocks = remaining_large | (item_valid & item_mapped);

        assign room_for_one[p] = ~item_blocks & count <= 3'd4 & funnel <= {2'd0, accept} + 3'd1;
        assign room_for_two[p] = ~item_blocks & count <= 3'd3 & funnel <= {2'd0, accept};

        assign chain_advance[p] = take_chain;
        assign status_taken[p] = take_item & status_item;

        // Report formed error beats
        always_ff @(posedge clk) begin
            if (reset) begin
                beat_error_valid[p] <= 1'b0;
            end else begin
                beat_error_valid[p] <= take_item & item_error;
            end
        end

        always_ff @(posedge clk) begin
            if (take_item & item_error) begin
                beat_error_queue[p] <= item_word[4:0];
            end
        end

        // Check the item stage
        always_ff @(posedge clk) begin
            if (!reset) begin
                assert (({group_valid, status_item} & ({group_valid, status_item} - 1'b1)) == '0);
                assert (!(item_valid && !take_item && (|granted[FIRST +: COUNT] || status_granted[p])));
            end
        end
    end

endmodule
