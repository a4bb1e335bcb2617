// Port arbiter

module qarb_port_arbiter #(
    parameter int FIRST_QUEUE = 0,
    parameter int QUEUE_COUNT = 2
) (
    input  logic                        clk,
    input  logic                        reset,

    input  logic                        config_valid,
    input  logic [4:0]                  config_queue,
    input  logic [1:0]                  config_priority,
    input  logic [7:0]                  config_slice,

    input  logic [QUEUE_COUNT-1:0]      head_eligible,
    input  logic [QUEUE_COUNT-1:0]      head_boundary,
    input  logic [QUEUE_COUNT-1:0][1:0] head_kind,
    input  logic [QUEUE_COUNT-1:0][5:0] head_slot,

    input  logic                        status_pending,
    input  logic                        room_for_one,
    input  logic                        room_for_two,

    output logic [QUEUE_COUNT-1:0]      grant,
    output logic                        status_grant,
    output logic                        load_start,
    output logic [4:0]                  load_slot,
    output logic [QUEUE_COUNT-1:0][1:0] queue_priority,
    output logic [QUEUE_COUNT-1:0][7:0] queue_slice
);

    localparam logic [1:0] KIND_LOAD = 2'd1;

    logic [QUEUE_COUNT-1:0] owner;
    logic                   locked;
    logic [7:0]             slice_count;
    logic                   slice_active;
    logic                   granted_last;
    logic                   load_granted_last;

    logic [7:0]             slice_next;
    logic [QUEUE_COUNT-1:0] favoured;
    logic [QUEUE_COUNT-1:0] wins;
    logic [QUEUE_COUNT-1:0] mapped_load;
    logic                   space;
    logic                   queue_turn;
    logic                   any_grant;
    logic                   switching;
    logic                   granted_boundary;
    logic                   granted_mapped_load;
    logic [4:0]             granted_slot;
    logic [7:0]             granted_slice;

    // Queue j is ahead of queue i when it has the higher priority, or the same priority and wins the tie
    logic                   ahead [QUEUE_COUNT][QUEUE_COUNT];

    // Store priority and slice
    always_ff @(posedge clk) begin
        for (int i = 0; i < QUEUE_COUNT; i++) begin
            if (reset) begin
                queue_priority[i] <= 2'd0;
                queue_slice[i] <= 8'd64;
            end else if (config_valid && config_queue == 5'(FIRST_QUEUE + i)) begin
                queue_priority[i] <= config_priority;
                queue_slice[i] <= config_slice;
            end
        end
    end

    // Let the owner win ties while its slice lasts
    assign favoured = slice_active ? owner : '0;

    // Order queues by priority and age
    // Only the upper triangle is stored. A set bit means the lower-numbered queue is older.
    for (genvar i = 0; i < QUEUE_COUNT; i++) begin : g_row
        assign ahead[i][i] = 1'b0;

        for (genvar j = i + 1; j < QUEUE_COUNT; j++) begin : g_pair
            logic first_older;
            logic first_higher;
            logic second_higher;
            logic first_tie;
            logic second_tie;

            always_ff @(posedge clk) begin
                if (reset) begin
                    first_older <= 1'b1;
                end else if (grant[i]) begin
                    first_older <= 1'b0;
                end else if (grant[j]) begin
                    first_older <= 1'b1;
                end
            end

            assign first_higher = queue_priority[i] > queue_priority[j];
            assign second_higher = queue_priority[j] > queue_priority[i];
            assign first_tie = favoured[i] | (~favoured[j] & first_older);
            assign second_tie = favoured[j] | (~favoured[i] & ~first_older);

            assign ahead[i][j] = first_higher | (~second_higher & first_tie);
            assign ahead[j][i] = second_higher | (~first_higher & second_tie);
        end
    end

    // Pick the eligible queue that nobody eligible is ahead of
    for (genvar i = 0; i < QUEUE_COUNT; i++) begin : g_win
        logic [QUEUE_COUNT-1:0] blocked;

        for (genvar j = 0; j < QUEUE_COUNT; j++) begin : g_block
            assign blocked[j] = head_eligible[j] & ahead[j][i];
        end

        assign wins[i] = head_eligible[i] & ~|blocked;
        assign mapped_load[i] = head_kind[i] == KIND_LOAD && head_slot[i][5];
    end

    // Check room downstream
    // A mapped load fills the group stage until its first chain beat, so the cycle after it never grants.
    assign space = ~load_granted_last & (granted_last ? room_for_two : room_for_one);

    // Grant a queue or a status packet
    // Status and error packets go first at a boundary. Mid-draw only the owner is served.
    assign status_grant = space & ~locked & status_pending;
    assign queue_turn = space & (locked | ~status_pending);
    assign grant = queue_turn ? (locked ? owner & head_eligible : wins) : '0;

    // Describe the granted packet
    always_comb begin
        granted_boundary = 1'b0;
        granted_mapped_load = 1'b0;
        granted_slot = 5'd0;
        granted_slice = 8'd0;
        for (int i = 0; i < QUEUE_COUNT; i++) begin
            granted_boundary = granted_boundary | (grant[i] & head_boundary[i]);
            granted_mapped_load = granted_mapped_load | (grant[i] & mapped_load[i]);
            granted_slot = granted_slot | (grant[i] ? head_slot[i][4:0] : 5'd0);
            granted_slice = granted_slice | (grant[i] ? queue_slice[i] : 8'd0);
        end
    end

    assign any_grant = |grant;
    assign switching = |(grant & ~owner);

    // Track owner and slice
    // The slice counter restarts when a queue takes the port from another.
    // Its non-zero flag is kept in a register of its own because every pair of queues reads it.
    always_comb begin
        if (switching) begin
            slice_next = granted_slice;
        end else if (slice_active) begin
            slice_next = slice_count - 8'd1;
        end else begin
            slice_next = slice_count;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            owner <= '0;
            locked <= 1'b0;
            slice_count <= 8'd0;
            slice_active <= 1'b0;
        end else begin
            if (any_grant) begin
                owner <= grant;
                locked <= ~granted_boundary;
            end
            slice_count <= slice_next;
            slice_active <= slice_next != 8'd0;
        end
    end

    // Remember last grant
    always_ff @(posedge clk) begin
        if (reset) begin
            granted_last <= 1'b0;
            load_granted_last <= 1'b0;
            load_start <= 1'b0;
        end else begin
            granted_last <= (any_grant & ~granted_mapped_load) | status_grant;
            load_granted_last <= granted_mapped_load;
            load_start <= granted_mapped_load;
        end
    end

    // Pass on the slot of a starting load
    always_ff @(posedge clk) begin
        if (granted_mapped_load) begin
            load_slot <= granted_slot;
        end
    end

    // Check grants
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert ((grant & (grant - 1'b1)) == '0);
            assert ((grant & ~head_eligible) == '0);
            assert (!(status_grant && any_grant));
        end
    end

endmodule
