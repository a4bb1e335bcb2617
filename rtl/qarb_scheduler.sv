// Scheduler

module qarb_scheduler #(
    parameter int NUM_QUEUES = 8
) (
    input  logic                       clk,
    input  logic                       reset,

    input  logic                       config_valid,
    input  logic [4:0]                 config_queue,
    input  logic [1:0]                 config_priority,
    input  logic [7:0]                 config_slice,

    input  logic [NUM_QUEUES-1:0]      head_eligible,
    input  logic [NUM_QUEUES-1:0]      head_boundary,
    input  logic [NUM_QUEUES-1:0][1:0] head_kind,
    input  logic [NUM_QUEUES-1:0][5:0] head_slot,

    input  logic [1:0]                 status_pending,
    input  logic [1:0]                 room_for_one,
    input  logic [1:0]                 room_for_two,

    output logic [NUM_QUEUES-1:0]      grant,
    output logic [1:0]                 status_grant,
    output logic [1:0]                 load_start,
    output logic [1:0][4:0]            load_slot,
    output logic [NUM_QUEUES-1:0][1:0] queue_priority,
    output logic [NUM_QUEUES-1:0][7:0] queue_slice
);

    localparam int GRAPHICS_QUEUES = 2;
    localparam int COMPUTE_QUEUES = NUM_QUEUES - GRAPHICS_QUEUES;

    // Arbitrate the graphics queues
    qarb_port_arbiter #(
        .FIRST_QUEUE (0),
        .QUEUE_COUNT (GRAPHICS_QUEUES)
    ) u_graphics_arbiter (
        .clk             (clk),
        .reset           (reset),
        .config_valid    (config_valid),
        .config_queue    (config_queue),
        .config_priority (config_priority),
        .config_slice    (config_slice),
        .head_eligible   (head_eligible[GRAPHICS_QUEUES-1:0]),
        .head_boundary   (head_boundary[GRAPHICS_QUEUES-1:0]),
        .head_kind       (head_kind[GRAPHICS_QUEUES-1:0]),
        .head_slot       (head_slot[GRAPHICS_QUEUES-1:0]),
        .status_pending  (status_pending[0]),
        .room_for_one    (room_for_one[0]),
        .room_for_two    (room_for_two[0]),
        .grant           (grant[GRAPHICS_QUEUES-1:0]),
        .status_grant    (status_grant[0]),
        .load_start      (load_start[0]),
        .load_slot       (load_slot[0]),
        .queue_priority  (queue_priority[GRAPHICS_QUEUES-1:0]),
        .queue_slice     (queue_slice[GRAPHICS_QUEUES-1:0])
    );

    // Arbitrate the compute queues
    qarb_port_arbiter #(
        .FIRST_QUEUE (GRAPHICS_QUEUES),
        .QUEUE_COUNT (COMPUTE_QUEUES)
    ) u_compute_arbiter (
        .clk             (clk),
        .reset           (reset),
        .config_valid    (config_valid),
        .config_queue    (config_queue),
        .config_priority (config_priority),
        .config_slice    (config_slice),
        .head_eligible   (head_eligible[NUM_QUEUES-1:GRAPHICS_QUEUES]),
        .head_boundary   (head_boundary[NUM_QUEUES-1:GRAPHICS_QUEUES]),
        .head_kind       (head_kind[NUM_QUEUES-1:GRAPHICS_QUEUES]),
        .head_slot       (head_slot[NUM_QUEUES-1:GRAPHICS_QUEUES]),
        .status_pending  (status_pending[1]),
        .room_for_one    (room_for_one[1]),
        .room_for_two    (room_for_two[1]),
        .grant           (grant[NUM_QUEUES-1:GRAPHICS_QUEUES]),
        .status_grant    (status_grant[1]),
        .load_start      (load_start[1]),
        .load_slot       (load_slot[1]),
        .queue_priority  (queue_priority[NUM_QUEUES-1:GRAPHICS_QUEUES]),
        .queue_slice     (queue_slice[NUM_QUEUES-1:GRAPHICS_QUEUES])
    );

endmodule
