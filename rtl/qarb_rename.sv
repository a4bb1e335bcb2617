// Context rename and retire tokens
module qarb_rename #(
    parameter int NUM_QUEUES = 8
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        core_hold,
    input  logic        core_clear,

    input  logic        retire_valid,
    output logic        retire_ready,
    input  logic [15:0] retire_token,

    // Queue numbers are five bits at every size, and decode only looks up queues in range.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [4:0]  pair_queue,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [1:0]  pair_context,
    output logic        pair_mapped,
    output logic [4:0]  pair_slot,
    input  logic        load_resolve,
    input  logic        load_last_use,
    input  logic        write_start,
    input  logic        write_fail,
    input  logic        write_cancel,
    input  logic        context_write_done,

    output logic [4:0]  free_slot,
    output logic [5:0]  free_slots,
    output logic [2:0]  generation,

    output logic        token_error_valid,
    output logic [7:0]  token_error_code,
    output logic [4:0]  token_error_queue,
    output logic [63:0] token_error_word
);

    localparam int SLOTS = 32;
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
    localparam int PAIRS = NUM_QUEUES * 4;

    logic [PAIRS-1:0]          table_mapped;
    logic [PAIRS-1:0][4:0]     table_slot;
    logic [SLOTS-1:0]          slot_mapped;
    logic [SLOTS-1:0]          slot_filling;
    logic [SLOTS-1:0][7:0]     slot_count;
    logic [SLOTS-1:0]          slot_free;
    logic [5:0]                free_count;
    logic [INDEX_BITS+1:0]     pair_index;
    logic [INDEX_BITS+1:0]     filling_pair;
    logic [4:0]                filling_slot;
    logic                      old_mapped;
    logic [4:0]                old_slot;
    logic                      previous_reset;
    logic                      cleared_in_reset;
    logic                      resolved;
    logic                      resolved_last_use;
    logic [4:0]                resolved_slot;

    logic                      token_valid;
    logic [15:0]               token;
    logic [4:0]                token_slot;
    logic                      token_stale;
    logic                      token_bad;
    logic                      token_take;

    // Look up the pair
    assign pair_index = {pair_queue[INDEX_BITS-1:0], pair_context};
    assign pair_mapped = table_mapped[pair_index];
    assign pair_slot = table_slot[pair_index];

    // Find the mapping that a finished write replaces
    assign old_mapped = table_mapped[filling_pair];
    assign old_slot = table_slot[filling_pair];

    // Register the retire port beside the pins
    always_ff @(posedge clk) begin
        retire_ready <= !core_hold;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            token_valid <= 1'b0;
        end
        else begin
            token_valid <= retire_valid && retire_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (retire_valid && retire_ready) begin
            token <= retire_token;
        end
    end

    // Check the token
    // A token of another generation is reported as stale before its count is looked at.
    assign token_slot = token[4:0];
    assign token_stale = token[7:5] != generation;
    assign token_bad = slot_count[token_slot] == 8'd0;
    assign token_take = token_valid && !token_stale && !token_bad;

    always_ff @(posedge clk) begin
        if (reset) begin
            token_error_valid <= 1'b0;
        end
        else begin
            token_error_valid <= token_valid && (token_stale || token_bad);
        end
    end

    always_ff @(posedge clk) begin
        token_error_code <= token_stale ? 8'd5 : 8'd4;
        token_error_queue <= token[12:8];
        token_error_word <= {48'd0, token};
    end

    // Pair table
    always_ff @(posedge clk) begin
        if (reset) begin
            table_mapped <= '0;
        end
        else begin
            if (context_write_done) begin
                table_mapped[filling_pair] <= 1'b1;
            end
            if ((load_resolve && load_last_use) || write_fail) begin
                table_mapped[pair_index] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (context_write_done) begin
            table_slot[filling_pair] <= filling_slot;
        end
    end

    // Apply a resolved load to its slot one cycle later
    // The pair table changes at once, so that the next header already sees it, while the slot's count and mapped bit follow a cycle behind to keep their adders out of decode's cycle.
    // A slot that a load unmaps stays mapped until then, so it never looks free in between.
    always_ff @(posedge clk) begin
        if (reset) begin
            resolved <= 1'b0;
        end
        else begin
            resolved <= load_resolve && pair_mapped;
        end
    end

    always_ff @(posedge clk) begin
        resolved_last_use <= load_last_use;
        resolved_slot <= pair_slot;
    end

    // Remember the write that is filling a slot
    always_ff @(posedge clk) begin
        if (write_start) begin
            filling_pair <= pair_index;
            filling_slot <= free_slot;
        end
    end

    // Slot state
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        logic this_slot;
        logic load_here;
        logic unmap_here;

        assign this_slot = resolved_slot == 5'(s);
        assign load_here = resolved && this_slot;
        assign unmap_here = (resolved && resolved_last_use && this_slot) || (write_fail && pair_mapped && pair_slot == 5'(s));

        // Map and unmap
        // A finished write maps its new slot and frees the pair's old one, which then returns once its loads have retired.
        always_ff @(posedge clk) begin
            if (reset) begin
                slot_mapped[s] <= 1'b0;
            end
            else if (context_write_done && filling_slot == 5'(s)) begin
                slot_mapped[s] <= 1'b1;
            end
            else if ((context_write_done && old_mapped && old_slot == 5'(s)) || unmap_here) begin
                slot_mapped[s] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                slot_filling[s] <= 1'b0;
            end
            else if (write_start && free_slot == 5'(s)) begin
                slot_filling[s] <= 1'b1;
            end
            else if ((context_write_done || write_cancel) && filling_slot == 5'(s)) begin
                slot_filling[s] <= 1'b0;
            end
        end

        // Count loads in flight
        always_ff @(posedge clk) begin
            if (reset) begin
                slot_count[s] <= 8'd0;
            end
            else if (load_here && !(token_take && token_slot == 5'(s))) begin
                slot_count[s] <= slot_count[s] + 8'd1;
            end
            else if (!load_here && token_take && token_slot == 5'(s)) begin
                slot_count[s] <= slot_count[s] - 8'd1;
            end
        end

        assign slot_free[s] = !slot_mapped[s] && !slot_filling[s] && slot_count[s] == 8'd0;
    end

    // Count the free slots
    always_comb begin
        free_count = 6'd0;
        for (int s = 0; s < SLOTS; s++) begin
            free_count = free_count + {5'd0, slot_free[s]};
        end
    end

    // Offer the lowest free slot
    // These lag the slot state by a cycle, which is safe because a write waits for the one before it to finish.
    always_ff @(posedge clk) begin
        if (reset) begin
            free_slot <= 5'd0;
            free_slots <= 6'd0;
        end
        else begin
            free_slot <= 5'd0;
            for (int s = SLOTS - 1; s >= 0; s--) begin
                if (slot_free[s]) begin
                    free_slot <= 5'(s);
                end
            end
            free_slots <= free_count;
        end
    end

    // Generation
    // It counts up as each core reset ends, except a reset during which both domains were down, which clears it.
    // The clear can end before the core reset does, when the fabric comes back first, so a flag keeps the count off.
    always_ff @(posedge clk) begin
        previous_reset <= reset;
    end

    always_ff @(posedge clk) begin
        if (core_clear) begin
            cleared_in_reset <= 1'b1;
        end
        else if (!reset) begin
            cleared_in_reset <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (core_clear) begin
            generation <= 3'd0;
        end
        else if (previous_reset && !reset && !cleared_in_reset) begin
            generation <= generation + 3'd1;
        end
    end

endmodule
