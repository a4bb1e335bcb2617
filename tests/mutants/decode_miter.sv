// Decode against a mutated copy

module decode_miter #(
    parameter int NUM_QUEUES = 8
) (
    input  logic                        clk,
    input  logic                        reset,
    input  logic                        command_valid,
    input  logic [63:0]                 command_data,
    input  logic                        command_empty,
    input  logic                        doorbell_word_valid,
    input  logic [31:0]                 doorbell_word,
    input  logic                        doorbell_empty,
    input  logic                        fabric_down,
    input  logic [NUM_QUEUES-1:0][7:0]  read_position,
    input  logic                        context_word_ready,
    input  logic                        context_write_done,
    input  logic                        pair_mapped,
    input  logic [4:0]                  pair_slot,
    input  logic [5:0]                  free_slots,
    input  logic [4:0]                  free_slot
);

`define BOTH(type, name) type gold_``name; type mutant_``name;
`define TIE(copy, name) .name (copy``_``name)
`define SAME(name) same_``name: assert (gold_``name == mutant_``name);

    // Outputs of both copies
    `BOTH(logic, command_ready)
    `BOTH(logic, doorbell_word_ready)
    `BOTH(logic, flush_done)
    `BOTH(logic, ring_write_valid)
    `BOTH(logic [4:0], ring_write_queue)
    `BOTH(logic [63:0], ring_write_data)
    `BOTH(logic, ring_rollback_valid)
    `BOTH(logic [4:0], ring_rollback_queue)
    `BOTH(logic [7:0], ring_rollback_position)
    `BOTH(logic, doorbell_valid)
    `BOTH(logic [4:0], doorbell_queue)
    `BOTH(logic [7:0], doorbell_position)
    `BOTH(logic, rebase_valid)
    `BOTH(logic, config_valid)
    `BOTH(logic [4:0], config_queue)
    `BOTH(logic [1:0], config_priority)
    `BOTH(logic [7:0], config_slice)
    `BOTH(logic, context_word_valid)
    `BOTH(logic [63:0], context_word)
    `BOTH(logic [6:0], context_word_index)
    `BOTH(logic [4:0], context_word_slot)
    `BOTH(logic, context_write_cancel)
    `BOTH(logic [4:0], pair_queue)
    `BOTH(logic [1:0], pair_context)
    `BOTH(logic, load_resolve)
    `BOTH(logic, load_last_use)
    `BOTH(logic, write_start)
    `BOTH(logic, write_fail)
    `BOTH(logic, write_cancel)
    `BOTH(logic, decode_error_valid)
    `BOTH(logic [7:0], decode_error_code)
    `BOTH(logic [4:0], decode_error_queue)
    `BOTH(logic [63:0], decode_error_word)
    `BOTH(logic, status_request_valid)
    `BOTH(logic [4:0], status_request_queue)
    `BOTH(logic [NUM_QUEUES-1:0], enable)
    `BOTH(logic [NUM_QUEUES-1:0][7:0], doorbell_base)
    `BOTH(logic [NUM_QUEUES-1:0][15:0], dropped_words)

`define COPY(module_name, copy) \
    module_name #(.NUM_QUEUES (NUM_QUEUES)) u_``copy ( \
        .clk, .reset, .command_valid, .command_data, .command_empty, .doorbell_word_valid, .doorbell_word, \
        .doorbell_empty, .fabric_down, .read_position, .context_word_ready, .context_write_done, \
        .pair_mapped, .pair_slot, .free_slots, .free_slot, \
        `TIE(copy, command_ready), `TIE(copy, doorbell_word_ready), `TIE(copy, flush_done), \
        `TIE(copy, ring_write_valid), `TIE(copy, ring_write_queue), `TIE(copy, ring_write_data), \
        `TIE(copy, ring_rollback_valid), `TIE(copy, ring_rollback_queue), `TIE(copy, ring_rollback_position), \
        `TIE(copy, doorbell_valid), `TIE(copy, doorbell_queue), `TIE(copy, doorbell_position), \
        `TIE(copy, rebase_valid), `TIE(copy, config_valid), `TIE(copy, config_queue), \
        `TIE(copy, config_priority), `TIE(copy, config_slice), `TIE(copy, context_word_valid), \
        `TIE(copy, context_word), `TIE(copy, context_word_index), `TIE(copy, context_word_slot), \
        `TIE(copy, context_write_cancel), `TIE(copy, pair_queue), `TIE(copy, pair_context), \
        `TIE(copy, load_resolve), `TIE(copy, load_last_use), `TIE(copy, write_start), \
        `TIE(copy, write_fail), `TIE(copy, write_cancel), `TIE(copy, decode_error_valid), \
        `TIE(copy, decode_error_code), `TIE(copy, decode_error_queue), `TIE(copy, decode_error_word), \
        `TIE(copy, status_request_valid), `TIE(copy, status_request_queue), `TIE(copy, enable), \
        `TIE(copy, doorbell_base), `TIE(copy, dropped_words) \
    );

    `COPY(qarb_decode, gold)
    `COPY(qarb_decode_mutant, mutant)

    // Compare every output in every cycle
    // The queues read the rollback queue and position only with
    // ring_rollback_valid, so those two are compared in such cycles alone.
    always_comb begin
        `SAME(command_ready)
        `SAME(doorbell_word_ready)
        `SAME(flush_done)
        `SAME(ring_write_valid)
        `SAME(ring_write_queue)
        `SAME(ring_write_data)
        `SAME(ring_rollback_valid)
        if (gold_ring_rollback_valid) begin
            `SAME(ring_rollback_queue)
            `SAME(ring_rollback_position)
        end
        `SAME(doorbell_valid)
        `SAME(doorbell_queue)
        `SAME(doorbell_position)
        `SAME(rebase_valid)
        `SAME(config_valid)
        `SAME(config_queue)
        `SAME(config_priority)
        `SAME(config_slice)
        `SAME(context_word_valid)
        `SAME(context_word)
        `SAME(context_word_index)
        `SAME(context_word_slot)
        `SAME(context_write_cancel)
        `SAME(pair_queue)
        `SAME(pair_context)
        `SAME(load_resolve)
        `SAME(load_last_use)
        `SAME(write_start)
        `SAME(write_fail)
        `SAME(write_cancel)
        `SAME(decode_error_valid)
        `SAME(decode_error_code)
        `SAME(decode_error_queue)
        `SAME(decode_error_word)
        `SAME(status_request_valid)
        `SAME(status_request_queue)
        `SAME(enable)
        `SAME(doorbell_base)
        `SAME(dropped_words)
    end

endmodule
