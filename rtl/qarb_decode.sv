// Command and doorbell decode
module qarb_decode #(
    parameter int NUM_QUEUES = 8
) (
    input  logic                        clk,
    input  logic                        reset,

    input  logic                        command_valid,
    output logic                        command_ready,
    input  logic [63:0]                 command_data,
    input  logic                        command_empty,
    input  logic                        doorbell_word_valid,
    output logic                        doorbell_word_ready,
    input  logic [31:0]                 doorbell_word,
    input  logic                        doorbell_empty,

    input  logic                        fabric_down,
    output logic                        flush_done,

    output logic                        ring_write_valid,
    output logic [4:0]                  ring_write_queue,
    output logic [63:0]                 ring_write_data,
    output logic                        ring_rollback_valid,
    output logic [4:0]                  ring_rollback_queue,
    output logic [7:0]                  ring_rollback_position,
    output logic                        doorbell_valid,
    output logic [4:0]                  doorbell_queue,
    output logic [7:0]                  doorbell_position,
    output logic                        rebase_valid,
    input  logic [NUM_QUEUES-1:0][7:0]  read_position,

    output logic                        config_valid,
    output logic [4:0]                  config_queue,
    output logic [1:0]                  config_priority,
    output logic [7:0]                  config_slice,

    output logic                        context_word_valid,
    input  logic                        context_word_ready,
    output logic [63:0]                 context_word,
    output logic [6:0]                  context_word_index,
    output logic [4:0]                  context_word_slot,
    output logic                        context_write_cancel,
    input  logic                        context_write_done,

    output logic [4:0]                  pair_queue,
    output logic [1:0]                  pair_context,
    input  logic                        pair_mapped,
    input  logic [4:0]                  pair_slot,
    input  logic [5:0]                  free_slots,
    input  logic [4:0]                  free_slot,
    output logic                        load_resolve,
    output logic                        load_last_use,
    output logic                        write_start,
    output logic                        write_fail,
    output logic                        write_cancel,

    output logic                        decode_error_valid,
    output logic [7:0]                  decode_error_code,
    output logic [4:0]                  decode_error_queue,
    output logic [63:0]                 decode_error_word,
    output logic                        status_request_valid,
    output logic [4:0]                  status_request_queue,

    output logic [NUM_QUEUES-1:0]       enable,
    output logic [NUM_QUEUES-1:0][7:0]  doorbell_base,
    output logic [NUM_QUEUES-1:0][15:0] dropped_words
);

    // Advance a ring position by up to eight rows
    function automatic logic [7:0] position_add(input logic [7:0] position, input logic [7:0] rows);
        logic [7:0] row;
        row = {1'b0, position[6:0]} + rows;
        if (row >= 8'd120) begin
            return {~position[7], 7'(row - 8'd120)};
        end
        return {position[7], row[6:0]};
    endfunction

    // Add two ring positions
    function automatic logic [7:0] position_sum(input logic [7:0] base, input logic [7:0] offset);
        logic [7:0] row;
        row = {1'b0, base[6:0]} + {1'b0, offset[6:0]};
        if (row >= 8'd120) begin
            return {~(base[7] ^ offset[7]), 7'(row - 8'd120)};
        end
        return {base[7] ^ offset[7], row[6:0]};
    endfunction

    // Count the rows from one position up to another
    function automatic logic [7:0] position_distance(input logic [7:0] upper, input logic [7:0] lower);
        logic [8:0] rows;
        rows = {2'd0, upper[6:0]} - {2'd0, lower[6:0]};
        if (upper[7] != lower[7]) begin
            rows = rows + 9'd120;
        end
        else if (rows[8]) begin
            rows = rows + 9'd240;
        end
        return rows[7:0];
    endfunction

    // Bits that index a queue
    function automatic int index_bits(input int count);
        int bits;
        bits = 1;
        while ((1 << bits) < count) begin
            bits = bits + 1;
        end
        return bits;
    endfunction

    localparam int INDEX_BITS = index_bits(NUM_QUEUES);

    typedef enum logic [2:0] {
        FLUSH_IDLE,
        FLUSH_DOORBELLS,
        FLUSH_FIRST_REBASE,
        FLUSH_COMMANDS,
        FLUSH_PARTIAL,
        FLUSH_ABORTS,
        FLUSH_LAST_REBASE,
        FLUSH_DONE
    } flush_state_t;

    typedef enum logic [1:0] {
        MODE_RING,
        MODE_STORE,
        MODE_COUNT,
        MODE_DISCARD
    } packet_mode_t;

    flush_state_t flush_state;
    flush_state_t flush_next;

    // Packet in progress
    logic [7:0]   remaining;
    packet_mode_t packet_mode;
    logic [4:0]   packet_queue;
    logic         packet_boundary;
    logic [7:0]   packet_start;
    logic [4:0]   context_slot;
    logic         write_outstanding;
    logic         write_settling;

    // Queue state
    logic [NUM_QUEUES-1:0][7:0] write_shadow;
    logic [NUM_QUEUES-1:0]      disable_pending;
    logic [NUM_QUEUES-1:0]      open;
    logic [NUM_QUEUES-1:0][4:0] room;

    // First bus stage
    logic         staged_write_valid;
    logic [4:0]   staged_write_queue;
    logic [63:0]  staged_write_data;
    logic         staged_rollback_valid;
    logic [4:0]   staged_rollback_queue;
    logic [7:0]   staged_rollback_position;
    logic         staged_doorbell_valid;
    logic [4:0]   staged_doorbell_queue;
    logic [7:0]   staged_doorbell_position;
    logic         staged_rebase_valid;

    // Header fields
    logic         header;
    logic [4:0]   header_queue;
    logic [INDEX_BITS-1:0] header_index;
    logic [2:0]   header_type;
    logic [2:0]   header_words;
    logic         header_bad;
    logic         header_ring;
    logic         header_enabled;
    logic [2:0]   header_need;
    logic         header_room;
    logic         other_open;

    // Doorbell fields
    logic [4:0]   bell_queue;
    logic [7:0]   bell_offset;
    logic         bell_bad;
    logic         bell_take;

    // Cycle decisions
    logic         commands_allowed;
    logic         doorbells_allowed;
    logic         context_free;
    logic         hold;
    logic         consume;
    logic         ring_header;
    logic         ring_payload;
    logic         ring_completes;
    logic         ring_write;
    logic [4:0]   write_queue;
    logic [63:0]  write_data;
    logic         allocation_ok;
    logic         count_drop;
    logic         drop_counted;
    logic [4:0]   drop_queue;
    logic         config_header;
    logic         per_word_doorbell;
    logic         abort_pending;
    logic [4:0]   abort_queue;
    logic         abort_write;
    logic         partial_rollback;
    logic         partial_cancel;
    logic         flush_rebase;

    // Split the header
    assign header = remaining == 8'd0;
    assign header_queue = command_data[4:0];
    assign header_type = command_data[7:5];
    assign header_bad = header_queue >= 5'(NUM_QUEUES) || header_type >= 3'd5;
    assign header_ring = !header_bad && (header_type == 3'd0 || header_type == 3'd2);
    assign header_words = (header_type == 3'd0) ? {1'b0, command_data[9:8]} + 3'd1 : 3'd1;
    assign header_index = header_queue[INDEX_BITS-1:0];
    assign header_enabled = !header_bad && enable[header_index];

    // Judge ring room
    // The room flags are a cycle old, so a word for the same queue still in the first stage is counted against them.
    assign header_need = header_words + {2'd0, staged_write_valid && staged_write_queue == header_queue};
    assign header_room = !header_bad && room[header_index][header_need - 3'd1];

    // Check the no-interleaving rule
    always_comb begin
        other_open = 1'b0;
        for (int q = 0; q < NUM_QUEUES; q++) begin
            if (open[q] && 5'(q) != header_queue) begin
                other_open = 1'b1;
            end
        end
    end

    // Look up the context pair
    assign pair_queue = header_queue;
    assign pair_context = command_data[12:11];
    assign allocation_ok = pair_mapped ? free_slots >= 6'd1 : free_slots >= 6'd2;

    // Split the doorbell
    // A doorbell for a queue out of range is reported like a bad row.
    assign bell_queue = doorbell_word[4:0];
    assign bell_offset = doorbell_word[12:5];
    assign bell_bad = bell_queue >= 5'(NUM_QUEUES) || doorbell_word[11:5] >= 7'd120;

    // Decide what moves this cycle
    // A bad doorbell takes the error port, so the command stream waits for that cycle.
    assign bell_take = doorbell_word_valid && doorbells_allowed;
    assign context_free = !context_word_valid || context_word_ready;

    always_comb begin
        hold = 1'b0;
        if (!commands_allowed || (bell_take && bell_bad)) begin
            hold = 1'b1;
        end
        else if (header) begin
            if (header_ring && header_enabled && !header_room) begin
                hold = 1'b1;
            end
            if (!header_bad && write_outstanding && header_type == 3'd2 && header_enabled) begin
                hold = 1'b1;
            end
            if (!header_bad && (write_outstanding || write_settling) && header_type == 3'd1) begin
                hold = 1'b1;
            end
        end
        else if (packet_mode == MODE_STORE && !context_free) begin
            hold = 1'b1;
        end
    end

    assign consume = command_valid && !hold;
    assign command_ready = consume;
    assign doorbell_word_ready = bell_take;

    assign ring_header = consume && header && header_ring && header_enabled;
    assign ring_payload = consume && !header && packet_mode == MODE_RING;
    assign ring_completes = (ring_header && header_words == 3'd1) || (ring_payload && remaining == 8'd1);
    assign count_drop = consume && (header ? header_ring && !header_enabled : packet_mode == MODE_COUNT);
    assign config_header = consume && header && !header_bad && header_type == 3'd3;

    // Flush steps that take the bus
    assign abort_write = flush_state == FLUSH_ABORTS && abort_pending
                         && room[abort_queue[INDEX_BITS-1:0]][{2'd0, staged_write_valid && staged_write_queue == abort_queue}];
    assign partial_rollback = flush_state == FLUSH_PARTIAL && remaining != 8'd0 && packet_mode == MODE_RING;
    assign partial_cancel = flush_state == FLUSH_PARTIAL && remaining != 8'd0 && packet_mode == MODE_STORE;
    assign flush_rebase = flush_state == FLUSH_FIRST_REBASE || flush_state == FLUSH_LAST_REBASE;
    assign per_word_doorbell = flush_state == FLUSH_COMMANDS || flush_state == FLUSH_ABORTS;

    // Pick the next open queue to abort
    always_comb begin
        abort_pending = 1'b0;
        abort_queue = 5'd0;
        for (int q = NUM_QUEUES - 1; q >= 0; q--) begin
            if (open[q]) begin
                abort_pending = 1'b1;
                abort_queue = 5'(q);
            end
        end
    end

    // Form the ring word
    // A context load carries its resolved slot in bits 21:16, with slot 0 for an unmapped pair, and an abort word is made here alone.
    assign ring_write = ring_header || ring_payload || abort_write;
    assign write_queue = abort_write ? abort_queue : (header ? header_queue : packet_queue);

    always_comb begin
        write_data = command_data;
        if (abort_write) begin
            write_data = {53'd0, 1'b1, 2'd0, 3'd5, abort_queue};
        end
        else if (header && header_type == 3'd2) begin
            write_data[21:16] = {pair_mapped, pair_mapped ? pair_slot : 5'd0};
        end
    end

    // Drive rename
    assign load_resolve = ring_header && header_type == 3'd2;
    assign load_last_use = command_data[13];
    assign write_start = consume && header && !header_bad && header_type == 3'd1 && allocation_ok;
    assign write_fail = consume && header && !header_bad && header_type == 3'd1 && !allocation_ok;
    assign write_cancel = partial_cancel;

    // Packet tracking
    always_ff @(posedge clk) begin
        if (reset) begin
            remaining <= 8'd0;
            packet_mode <= MODE_DISCARD;
        end
        else if (flush_state == FLUSH_PARTIAL) begin
            remaining <= 8'd0;
        end
        else if (consume && header) begin
            if (header_ring) begin
                remaining <= {5'd0, header_words} - 8'd1;
                packet_mode <= header_enabled ? MODE_RING : MODE_COUNT;
            end
            else if (!header_bad && header_type == 3'd1) begin
                remaining <= 8'd128;
                packet_mode <= allocation_ok ? MODE_STORE : MODE_DISCARD;
            end
        end
        else if (consume) begin
            remaining <= remaining - 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (consume && header) begin
            packet_queue <= header_queue;
            packet_boundary <= command_data[10];
            packet_start <= write_shadow[header_index];
            context_slot <= free_slot;
        end
    end

    // Track the context write in flight
    // Loads and further writes wait for it, so that every load resolves after the writes ahead of it are in the banks.
    always_ff @(posedge clk) begin
        if (reset) begin
            write_outstanding <= 1'b0;
        end
        else if (write_start) begin
            write_outstanding <= 1'b1;
        end
        else if (context_write_done || partial_cancel) begin
            write_outstanding <= 1'b0;
        end
    end

    // Give rename a cycle to offer the slot that a finished write may have freed
    always_ff @(posedge clk) begin
        if (reset) begin
            write_settling <= 1'b0;
        end
        else begin
            write_settling <= context_write_done || partial_cancel;
        end
    end

    // Context words to the store
    always_ff @(posedge clk) begin
        if (reset || partial_cancel) begin
            context_word_valid <= 1'b0;
        end
        else if (consume && !header && packet_mode == MODE_STORE) begin
            context_word_valid <= 1'b1;
        end
        else if (context_word_ready) begin
            context_word_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (consume && !header && packet_mode == MODE_STORE) begin
            context_word <= command_data;
            context_word_index <= 7'(8'd128 - remaining);
            context_word_slot <= context_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            context_write_cancel <= 1'b0;
        end
        else begin
            context_write_cancel <= partial_cancel;
        end
    end

    // Per-queue state
    for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
        logic [7:0] used;
        logic       hit_write;
        logic       hit_header;
        logic       hit_complete;

        assign hit_write = ring_write && write_queue == 5'(q);
        assign hit_header = consume && header && header_queue == 5'(q);
        assign hit_complete = ring_completes && write_queue == 5'(q);

        // Shadow write pointer
        always_ff @(posedge clk) begin
            if (reset) begin
                write_shadow[q] <= 8'd0;
            end
            else if (partial_rollback && packet_queue == 5'(q)) begin
                write_shadow[q] <= packet_start;
            end
            else if (hit_write) begin
                write_shadow[q] <= position_add(write_shadow[q], 8'd1);
            end
        end

        // Room flags
        // Flag k is set while more than k of the 120 rows are free. A read pointer still ahead of a rolled-back write
        // pointer counts more than 120 rows used, so it shows as no room until it follows.
        assign used = position_distance(write_shadow[q], read_position[q]);

        always_ff @(posedge clk) begin
            if (reset) begin
                room[q] <= 5'd0;
            end
            else begin
                for (int k = 0; k < 5; k++) begin
                    room[q][k] <= used < 8'(120 - k);
                end
            end
        end

        // Draw state and enable
        // A disable waits for the end of an open draw or dispatch, and an abort word ends one as well.
        always_ff @(posedge clk) begin
            if (reset) begin
                open[q] <= 1'b0;
                enable[q] <= 1'b1;
                disable_pending[q] <= 1'b0;
            end
            else if (abort_write && abort_queue == 5'(q)) begin
                open[q] <= 1'b0;
                if (disable_pending[q]) begin
                    enable[q] <= 1'b0;
                    disable_pending[q] <= 1'b0;
                end
            end
            else if (hit_complete) begin
                open[q] <= !(header ? command_data[10] : packet_boundary);
                if (disable_pending[q] && (header ? command_data[10] : packet_boundary)) begin
                    enable[q] <= 1'b0;
                    disable_pending[q] <= 1'b0;
                end
            end
            else if (config_header && hit_header) begin
                if (command_data[13]) begin
                    enable[q] <= 1'b1;
                    disable_pending[q] <= 1'b0;
                end
                else if (open[q]) begin
                    disable_pending[q] <= 1'b1;
                end
                else begin
                    enable[q] <= 1'b0;
                end
            end
        end

        // Doorbell base
        always_ff @(posedge clk) begin
            if (reset) begin
                doorbell_base[q] <= 8'd0;
            end
            else if (flush_state == FLUSH_LAST_REBASE) begin
                doorbell_base[q] <= write_shadow[q];
            end
        end

        // Dropped words
        always_ff @(posedge clk) begin
            if (reset) begin
                dropped_words[q] <= 16'd0;
            end
            else if (drop_counted && drop_queue == 5'(q) && dropped_words[q] != 16'hffff) begin
                dropped_words[q] <= dropped_words[q] + 16'd1;
            end
        end
    end

    // Count a dropped word one cycle later
    // This keeps the counters' carry chains out of the cycle that decides to take the word.
    always_ff @(posedge clk) begin
        if (reset) begin
            drop_counted <= 1'b0;
        end
        else begin
            drop_counted <= count_drop;
        end
    end

    always_ff @(posedge clk) begin
        drop_queue <= header ? header_queue : packet_queue;
    end

    // First bus stage
    always_ff @(posedge clk) begin
        if (reset) begin
            staged_write_valid <= 1'b0;
            staged_rollback_valid <= 1'b0;
            staged_doorbell_valid <= 1'b0;
            staged_rebase_valid <= 1'b0;
        end
        else begin
            staged_write_valid <= ring_write;
            staged_rollback_valid <= partial_rollback;
            staged_doorbell_valid <= (ring_write && per_word_doorbell) || (bell_take && !bell_bad);
            staged_rebase_valid <= flush_rebase;
        end
    end

    always_ff @(posedge clk) begin
        staged_write_queue <= write_queue;
        staged_write_data <= write_data;
        staged_rollback_queue <= packet_queue;
        staged_rollback_position <= packet_start;
        if (ring_write && per_word_doorbell) begin
            staged_doorbell_queue <= write_queue;
            staged_doorbell_position <= position_add(write_shadow[write_queue[INDEX_BITS-1:0]], 8'd1);
        end
        else begin
            staged_doorbell_queue <= bell_queue;
            staged_doorbell_position <= position_sum(doorbell_base[bell_queue[INDEX_BITS-1:0]], bell_offset);
        end
    end

    // Second bus stage
    // This stage sits at the middle of the bank row.
    always_ff @(posedge clk) begin
        if (reset) begin
            ring_write_valid <= 1'b0;
            ring_rollback_valid <= 1'b0;
            doorbell_valid <= 1'b0;
            rebase_valid <= 1'b0;
        end
        else begin
            ring_write_valid <= staged_write_valid;
            ring_rollback_valid <= staged_rollback_valid;
            doorbell_valid <= staged_doorbell_valid;
            rebase_valid <= staged_rebase_valid;
        end
    end

    always_ff @(posedge clk) begin
        ring_write_queue <= staged_write_queue;
        ring_write_data <= staged_write_data;
        ring_rollback_queue <= staged_rollback_queue;
        ring_rollback_position <= staged_rollback_position;
        doorbell_queue <= staged_doorbell_queue;
        doorbell_position <= staged_doorbell_position;
    end

    // Configuration and status requests
    always_ff @(posedge clk) begin
        if (reset) begin
            config_valid <= 1'b0;
            status_request_valid <= 1'b0;
        end
        else begin
            config_valid <= config_header;
            status_request_valid <= consume && header && !header_bad && header_type == 3'd4;
        end
    end

    always_ff @(posedge clk) begin
        config_queue <= header_queue;
        config_priority <= command_data[15:14];
        config_slice <= command_data[23:16];
        status_request_queue <= header_queue;
    end

    // Errors
    always_ff @(posedge clk) begin
        if (reset) begin
            decode_error_valid <= 1'b0;
        end
        else begin
            decode_error_valid <= (bell_take && bell_bad)
                                  || (consume && header && (header_bad || write_fail || (header_ring && other_open)));
        end
    end

    always_ff @(posedge clk) begin
        if (bell_take && bell_bad) begin
            decode_error_code <= 8'd6;
            decode_error_queue <= bell_queue;
            decode_error_word <= {32'd0, doorbell_word};
        end
        else begin
            decode_error_queue <= header_queue;
            decode_error_word <= command_data;
            if (header_bad) begin
                decode_error_code <= 8'd7;
            end
            else if (header_type == 3'd1) begin
                decode_error_code <= 8'd3;
            end
            else begin
                decode_error_code <= 8'd1;
            end
        end
    end

    // Fabric reset flush
    // Doorbells drain first, and a rebase then covers every word already written, so that a header held for room cannot wait on a doorbell that is never sent.
    // From there on each word written carries its own doorbell.
    always_comb begin
        flush_next = flush_state;
        case (flush_state)
            FLUSH_IDLE: begin
                if (fabric_down) begin
                    flush_next = FLUSH_DOORBELLS;
                end
            end
            FLUSH_DOORBELLS: begin
                if (doorbell_empty && !doorbell_word_valid) begin
                    flush_next = FLUSH_FIRST_REBASE;
                end
            end
            FLUSH_FIRST_REBASE: begin
                flush_next = FLUSH_COMMANDS;
            end
            FLUSH_COMMANDS: begin
                if (command_empty && !command_valid) begin
                    flush_next = FLUSH_PARTIAL;
                end
            end
            FLUSH_PARTIAL: begin
                flush_next = FLUSH_ABORTS;
            end
            FLUSH_ABORTS: begin
                if (!abort_pending) begin
                    flush_next = FLUSH_LAST_REBASE;
                end
            end
            FLUSH_LAST_REBASE: begin
                flush_next = FLUSH_DONE;
            end
            default: begin
                if (!fabric_down) begin
                    flush_next = FLUSH_IDLE;
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            flush_state <= FLUSH_IDLE;
        end
        else begin
            flush_state <= flush_next;
        end
    end

    // Register the pauses of both streams
    // The flags lead the long fan-out of the take decisions, so they come straight from flops.
    always_ff @(posedge clk) begin
        if (reset) begin
            commands_allowed <= 1'b1;
            doorbells_allowed <= 1'b1;
        end
        else begin
            commands_allowed <= flush_next == FLUSH_IDLE || flush_next == FLUSH_DOORBELLS
                                || flush_next == FLUSH_COMMANDS || flush_next == FLUSH_DONE;
            doorbells_allowed <= flush_next == FLUSH_IDLE || flush_next == FLUSH_DOORBELLS || flush_next == FLUSH_DONE;
        end
    end

    assign flush_done = flush_state == FLUSH_DONE;

endmodule
