// One queue and the scheduler against a copy with the mutated queue
//
// The head kind leaves a queue only for the scheduler, so a mutant of the head kind logic changes the block's
// outputs only through the queue's other outputs or the scheduler's. Both copies take the same inputs. The other
// queues' head fields are free inputs, shared by both copies, so the proof holds for anything that the rest of
// the block may do. Each copy's state bank returns the free word state_bank_read_data (see its proof model), and
// the two copies must drive their banks alike.

module head_kind_miter #(
    parameter int NUM_QUEUES = 16,
    parameter int QUEUE = 11
) (
    input  logic                        clk,
    input  logic                        reset,
    input  logic                        scan_en,
    input  logic                        ring_write_valid,
    input  logic [4:0]                  ring_write_queue,
    input  logic [63:0]                 ring_write_data,
    input  logic                        ring_rollback_valid,
    input  logic [4:0]                  ring_rollback_queue,
    input  logic [7:0]                  ring_rollback_position,
    input  logic                        doorbell_valid,
    input  logic [4:0]                  doorbell_queue,
    input  logic [7:0]                  doorbell_position,
    input  logic                        rebase_valid,
    input  logic                        config_valid,
    input  logic [4:0]                  config_queue,
    input  logic [1:0]                  config_priority,
    input  logic [7:0]                  config_slice,
    input  logic [NUM_QUEUES-1:0]       other_eligible,
    input  logic [NUM_QUEUES-1:0]       other_boundary,
    input  logic [NUM_QUEUES-1:0][1:0]  other_kind,
    input  logic [NUM_QUEUES-1:0][5:0]  other_slot,
    input  logic [1:0]                  status_pending,
    input  logic [1:0]                  room_for_one,
    input  logic [1:0]                  room_for_two,
    input  logic [63:0]                 state_bank_read_data
);

`define BOTH(type, name) type gold_``name; type mutant_``name;
`define TIE(copy, name) .name (copy``_``name)
`define SAME(name) same_``name: assert (gold_``name == mutant_``name);

    // Outputs of both copies
    `BOTH(logic, head_eligible)
    `BOTH(logic, head_boundary)
    `BOTH(logic [1:0], head_kind)
    `BOTH(logic [5:0], head_slot)
    `BOTH(logic [255:0], beat_data)
    `BOTH(logic [7:0], write_position)
    `BOTH(logic [7:0], doorbell_pointer)
    `BOTH(logic [7:0], read_position)
    `BOTH(logic [3:0], head_count)
    `BOTH(logic [NUM_QUEUES-1:0], grant)
    `BOTH(logic [1:0], status_grant)
    `BOTH(logic [1:0], load_start)
    `BOTH(logic [1:0][4:0], load_slot)
    `BOTH(logic [NUM_QUEUES-1:0][1:0], queue_priority)
    `BOTH(logic [NUM_QUEUES-1:0][7:0], queue_slice)

    // Head fields as the scheduler of each copy sees them
    `BOTH(logic [NUM_QUEUES-1:0], eligible)
    `BOTH(logic [NUM_QUEUES-1:0], boundary)
    `BOTH(logic [NUM_QUEUES-1:0][1:0], kind)
    `BOTH(logic [NUM_QUEUES-1:0][5:0], slot)
    always_comb begin
        gold_eligible = other_eligible;
        gold_boundary = other_boundary;
        gold_kind = other_kind;
        gold_slot = other_slot;
        gold_eligible[QUEUE] = gold_head_eligible;
        gold_boundary[QUEUE] = gold_head_boundary;
        gold_kind[QUEUE] = gold_head_kind;
        gold_slot[QUEUE] = gold_head_slot;
        mutant_eligible = other_eligible;
        mutant_boundary = other_boundary;
        mutant_kind = other_kind;
        mutant_slot = other_slot;
        mutant_eligible[QUEUE] = mutant_head_eligible;
        mutant_boundary[QUEUE] = mutant_head_boundary;
        mutant_kind[QUEUE] = mutant_head_kind;
        mutant_slot[QUEUE] = mutant_head_slot;
    end

`define COPY(queue_module, copy) \
    queue_module #(.QUEUE (QUEUE)) u_``copy``_queue ( \
        .clk, .reset, .scan_en, .ring_write_valid, .ring_write_queue, .ring_write_data, .ring_rollback_valid, \
        .ring_rollback_queue, .ring_rollback_position, .doorbell_valid, .doorbell_queue, .doorbell_position, \
        .rebase_valid, .grant (copy``_grant[QUEUE]), \
        `TIE(copy, head_eligible), `TIE(copy, head_boundary), `TIE(copy, head_kind), `TIE(copy, head_slot), \
        `TIE(copy, beat_data), `TIE(copy, write_position), `TIE(copy, doorbell_pointer), \
        `TIE(copy, read_position), `TIE(copy, head_count) \
    ); \
    qarb_scheduler #(.NUM_QUEUES (NUM_QUEUES)) u_``copy``_scheduler ( \
        .clk, .reset, .config_valid, .config_queue, .config_priority, .config_slice, \
        .head_eligible (copy``_eligible), .head_boundary (copy``_boundary), .head_kind (copy``_kind), \
        .head_slot (copy``_slot), .status_pending, .room_for_one, .room_for_two, \
        `TIE(copy, grant), `TIE(copy, status_grant), `TIE(copy, load_start), `TIE(copy, load_slot), \
        `TIE(copy, queue_priority), `TIE(copy, queue_slice) \
    );

    `COPY(qarb_queue, gold)
    `COPY(qarb_queue_mutant, mutant)

    // Compare every output but the head kind, in every step
    always_comb begin
        `SAME(head_eligible)
        `SAME(head_boundary)
        `SAME(head_slot)
        `SAME(beat_data)
        `SAME(write_position)
        `SAME(doorbell_pointer)
        `SAME(read_position)
        `SAME(head_count)
        `SAME(grant)
        `SAME(status_grant)
        `SAME(load_start)
        `SAME(load_slot)
        `SAME(queue_priority)
        `SAME(queue_slice)
    end

    // Drive both state banks alike
`define SAME_BANK(name) same_bank_``name: assert (u_gold_queue.u_state_bank.name == u_mutant_queue.u_state_bank.name);
    always_comb begin
        `SAME_BANK(write_enable)
        `SAME_BANK(write_address)
        `SAME_BANK(write_data)
        `SAME_BANK(read_enable)
        `SAME_BANK(read_address)
    end

    // State of both copies
    // Every register of the queue but the head kind, the clock gate's latch, and every register of the scheduler
    // agree in both copies, and the mutant's head kind is the original's with 2 read as 0. Together with the
    // comparisons above these make the proof one of induction.
`define SAME_QUEUE(name) same_queue_``name: assert (u_gold_queue.name == u_mutant_queue.name);
`define SAME_ARBITER(arbiter, name) \
    same_``arbiter``_``name: assert (u_gold_scheduler.arbiter.name == u_mutant_scheduler.arbiter.name);
    always_comb begin
        `SAME_QUEUE(doorbell_pointer)
        `SAME_QUEUE(filled)
        `SAME_QUEUE(head_boundary)
        `SAME_QUEUE(head_eligible)
        `SAME_QUEUE(head_index)
        `SAME_QUEUE(head_length)
        `SAME_QUEUE(head_position)
        `SAME_QUEUE(head_slot)
        `SAME_QUEUE(read_data)
        `SAME_QUEUE(read_issued)
        `SAME_QUEUE(read_position)
        `SAME_QUEUE(read_returned)
        `SAME_QUEUE(sent_index)
        `SAME_QUEUE(sent_length)
        `SAME_QUEUE(write_position)
        same_queue_gate_latch: assert (u_gold_queue.u_clock_gate.u_cell.enable_latched ==
            u_mutant_queue.u_clock_gate.u_cell.enable_latched);
        same_head_kind_mapped: assert (mutant_head_kind == ((gold_head_kind == 2'd2) ? 2'd0 : gold_head_kind));
        same_head_kind_range: assert (gold_head_kind != 2'd3);
    end
    for (genvar i = 0; i < 8; i++) begin : g_entry
        always_comb begin
            same_entry: assert (u_gold_queue.entry[i] == u_mutant_queue.entry[i]);
        end
    end
    always_comb begin
        `SAME_ARBITER(u_graphics_arbiter, granted_last)
        `SAME_ARBITER(u_graphics_arbiter, load_granted_last)
        `SAME_ARBITER(u_graphics_arbiter, load_slot)
        `SAME_ARBITER(u_graphics_arbiter, load_start)
        `SAME_ARBITER(u_graphics_arbiter, locked)
        `SAME_ARBITER(u_graphics_arbiter, owner)
        `SAME_ARBITER(u_graphics_arbiter, queue_priority)
        `SAME_ARBITER(u_graphics_arbiter, queue_slice)
        `SAME_ARBITER(u_graphics_arbiter, slice_active)
        `SAME_ARBITER(u_graphics_arbiter, slice_count)
        same_graphics_order: assert (u_gold_scheduler.u_graphics_arbiter.g_row[0].g_pair[1].first_older ==
            u_mutant_scheduler.u_graphics_arbiter.g_row[0].g_pair[1].first_older);
        `SAME_ARBITER(u_compute_arbiter, granted_last)
        `SAME_ARBITER(u_compute_arbiter, load_granted_last)
        `SAME_ARBITER(u_compute_arbiter, load_slot)
        `SAME_ARBITER(u_compute_arbiter, load_start)
        `SAME_ARBITER(u_compute_arbiter, locked)
        `SAME_ARBITER(u_compute_arbiter, owner)
        `SAME_ARBITER(u_compute_arbiter, queue_priority)
        `SAME_ARBITER(u_compute_arbiter, queue_slice)
        `SAME_ARBITER(u_compute_arbiter, slice_active)
        `SAME_ARBITER(u_compute_arbiter, slice_count)
    end
    for (genvar i = 0; i < NUM_QUEUES - 2; i++) begin : g_row
        for (genvar j = i + 1; j < NUM_QUEUES - 2; j++) begin : g_pair
            always_comb begin
                same_compute_order: assert (u_gold_scheduler.u_compute_arbiter.g_row[i].g_pair[j].first_older ==
                    u_mutant_scheduler.u_compute_arbiter.g_row[i].g_pair[j].first_older);
            end
        end
    end

endmodule
