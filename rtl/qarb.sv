// Multi-queue command arbiter
module qarb #(
    parameter int NUM_QUEUES = `QARB_NUM_QUEUES
) (
    input  logic         fabric_clk,
    input  logic         fabric_rst_n,
    input  logic         core_clk,
    input  logic         core_rst_n,

    input  logic         cmd_valid,
    output logic         cmd_ready,
    input  logic [63:0]  cmd_data,

    input  logic         doorbell_valid,
    output logic         doorbell_ready,
    input  logic [31:0]  doorbell_data,

    input  logic         retire_valid,
    output logic         retire_ready,
    input  logic [15:0]  retire_token,

    output logic         gfx_valid,
    input  logic         gfx_ready,
    output logic [255:0] gfx_data,
    output logic [4:0]   gfx_queue,
    output logic [1:0]   gfx_kind,
    output logic         gfx_boundary,
    output logic         gfx_last,
    output logic [15:0]  gfx_token,

    output logic         cmp_valid,
    input  logic         cmp_ready,
    output logic [255:0] cmp_data,
    output logic [4:0]   cmp_queue,
    output logic [1:0]   cmp_kind,
    output logic         cmp_boundary,
    output logic         cmp_last,
    output logic [15:0]  cmp_token,

    input  logic         scan_en,
    // The chains are stitched by the layout flow, which connects these pins.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out
);

    // Resets
    logic core_reset_request;
    logic fabric_reset_request;
    logic core_reset;
    logic core_hold;
    logic core_clear;
    logic fabric_down;
    logic fabric_reset;
    logic fabric_hold;
    logic fabric_clear;
    logic flush_done;
    logic fifos_empty;

    // Ingress
    logic        command_valid;
    logic        command_ready;
    logic [63:0] command_data;
    logic        command_empty;
    logic        doorbell_word_valid;
    logic        doorbell_word_ready;
    logic [31:0] doorbell_word;
    logic        doorbell_empty;

    // Ring write bus
    logic        ring_write_valid;
    logic [4:0]  ring_write_queue;
    logic [63:0] ring_write_data;
    logic        ring_rollback_valid;
    logic [4:0]  ring_rollback_queue;
    logic [7:0]  ring_rollback_position;
    logic        doorbell_update_valid;
    logic [4:0]  doorbell_update_queue;
    logic [7:0]  doorbell_update_position;
    logic        rebase_valid;

    // Configuration
    logic       config_valid;
    logic [4:0] config_queue;
    logic [1:0] config_priority;
    logic [7:0] config_slice;

    // Context writes
    logic        context_word_valid;
    logic        context_word_ready;
    logic [63:0] context_word;
    logic [6:0]  context_word_index;
    logic [4:0]  context_word_slot;
    logic        context_write_cancel;
    logic        context_write_done;

    // Rename
    logic [4:0] pair_queue;
    logic [1:0] pair_context;
    logic       pair_mapped;
    logic [4:0] pair_slot;
    logic       load_resolve;
    logic       load_last_use;
    logic       write_start;
    logic       write_fail;
    logic       write_cancel;
    logic [4:0] free_slot;
    logic [5:0] free_slots;
    logic [2:0] generation;

    // Errors and status
    logic        decode_error_valid;
    logic [7:0]  decode_error_code;
    logic [4:0]  decode_error_queue;
    logic [63:0] decode_error_word;
    logic        token_error_valid;
    logic [7:0]  token_error_code;
    logic [4:0]  token_error_queue;
    logic [63:0] token_error_word;
    logic        status_request_valid;
    logic [4:0]  status_request_queue;

    // Per-queue state
    logic [NUM_QUEUES-1:0]        enable;
    logic [NUM_QUEUES-1:0][7:0]   doorbell_base;
    logic [NUM_QUEUES-1:0][15:0]  dropped_words;
    logic [NUM_QUEUES-1:0][7:0]   write_position;
    logic [NUM_QUEUES-1:0][7:0]   doorbell_pointer;
    logic [NUM_QUEUES-1:0][7:0]   read_position;
    logic [NUM_QUEUES-1:0][3:0]   head_count;
    logic [NUM_QUEUES-1:0]        head_eligible;
    logic [NUM_QUEUES-1:0]        head_boundary;
    logic [NUM_QUEUES-1:0][1:0]   head_kind;
    logic [NUM_QUEUES-1:0][5:0]   head_slot;
    logic [NUM_QUEUES-1:0][255:0] beat_data;
    logic [NUM_QUEUES-1:0]        grant;
    logic [NUM_QUEUES-1:0][1:0]   queue_priority;
    logic [NUM_QUEUES-1:0][7:0]   queue_slice;

    // Port pipeline
    logic [1:0]        status_pending;
    logic [1:0]        status_grant;
    logic [1:0]        status_taken;
    logic [1:0][255:0] status_data;
    logic [1:0]        load_start;
    logic [1:0][4:0]   load_slot;
    logic [1:0]        room_for_one;
    logic [1:0]        room_for_two;
    logic [1:0]        chain_valid;
    logic [1:0][255:0] chain_data;
    logic [1:0]        chain_advance;
    logic [1:0]        final_valid;
    logic [1:0][255:0] final_data;
    logic [1:0][4:0]   final_queue;
    logic [1:0][1:0]   final_kind;
    logic [1:0]        final_boundary;
    logic [1:0]        final_last;
    logic [1:0][15:0]  final_token;
    logic [1:0]        final_ready;
    logic [1:0]        port_skid_empty;
    logic [1:0][1:0]   port_occupancy;
    logic [1:0]        beat_error_valid;
    logic [1:0][4:0]   beat_error_queue;

    // Tie off scan outputs until the chains are stitched
    assign scan_out = '0;

    // Synchronize reset pins
    qarb_reset_sync u_core_reset_sync (
        .clk           (core_clk),
        .reset_n       (core_rst_n),
        .reset_request (core_reset_request)
    );

    qarb_reset_sync u_fabric_reset_sync (
        .clk           (fabric_clk),
        .reset_n       (fabric_rst_n),
        .reset_request (fabric_reset_request)
    );

    // Sequence the domain resets
    assign fifos_empty = command_empty && doorbell_empty;

    qarb_reset_control u_reset_control (
        .clk                  (core_clk),
        .core_reset_request   (core_reset_request),
        .fifos_empty          (fifos_empty),
        .flush_done           (flush_done),
        .core_reset           (core_reset),
        .core_hold            (core_hold),
        .core_clear           (core_clear),
        .fabric_down          (fabric_down),
        .fabric_clk           (fabric_clk),
        .fabric_reset_request (fabric_reset_request),
        .fabric_reset         (fabric_reset),
        .fabric_hold          (fabric_hold),
        .fabric_clear         (fabric_clear)
    );

    // Ingress FIFOs
    qarb_async_fifo #(
        .WIDTH         (64),
        .TRACK_PACKETS (1'b1),
        .NUM_QUEUES    (NUM_QUEUES)
    ) u_command_fifo (
        .write_clk   (fabric_clk),
        .write_reset (fabric_reset),
        .write_hold  (fabric_hold),
        .write_clear (fabric_clear),
        .write_valid (cmd_valid),
        .write_ready (cmd_ready),
        .write_data  (cmd_data),
        .clk         (core_clk),
        .reset       (core_reset),
        .read_clear  (core_clear),
        .read_valid  (command_valid),
        .read_ready  (command_ready),
        .read_data   (command_data),
        .empty       (command_empty)
    );

    qarb_async_fifo #(
        .WIDTH         (32),
        .TRACK_PACKETS (1'b0),
        .NUM_QUEUES    (NUM_QUEUES)
    ) u_doorbell_fifo (
        .write_clk   (fabric_clk),
        .write_reset (fabric_reset),
        .write_hold  (fabric_hold),
        .write_clear (fabric_clear),
        .write_valid (doorbell_valid),
        .write_ready (doorbell_ready),
        .write_data  (doorbell_data),
        .clk         (core_clk),
        .reset       (core_reset),
        .read_clear  (core_clear),
        .read_valid  (doorbell_word_valid),
        .read_ready  (doorbell_word_ready),
        .read_data   (doorbell_word),
        .empty       (doorbell_empty)
    );

    // Decode
    qarb_decode #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_decode (
        .clk                    (core_clk),
        .reset                  (core_reset),
        .command_valid          (command_valid),
        .command_ready          (command_ready),
        .command_data           (command_data),
        .command_empty          (command_empty),
        .doorbell_word_valid    (doorbell_word_valid),
        .doorbell_word_ready    (doorbell_word_ready),
        .doorbell_word          (doorbell_word),
        .doorbell_empty         (doorbell_empty),
        .fabric_down            (fabric_down),
        .flush_done             (flush_done),
        .ring_write_valid       (ring_write_valid),
        .ring_write_queue       (ring_write_queue),
        .ring_write_data        (ring_write_data),
        .ring_rollback_valid    (ring_rollback_valid),
        .ring_rollback_queue    (ring_rollback_queue),
        .ring_rollback_position (ring_rollback_position),
        .doorbell_valid         (doorbell_update_valid),
        .doorbell_queue         (doorbell_update_queue),
        .doorbell_position      (doorbell_update_position),
        .rebase_valid           (rebase_valid),
        .read_position          (read_position),
        .config_valid           (config_valid),
        .config_queue           (config_queue),
        .config_priority        (config_priority),
        .config_slice           (config_slice),
        .context_word_valid     (context_word_valid),
        .context_word_ready     (context_word_ready),
        .context_word           (context_word),
        .context_word_index     (context_word_index),
        .context_word_slot      (context_word_slot),
        .context_write_cancel   (context_write_cancel),
        .context_write_done     (context_write_done),
        .pair_queue             (pair_queue),
        .pair_context           (pair_context),
        .pair_mapped            (pair_mapped),
        .pair_slot              (pair_slot),
        .free_slots             (free_slots),
        .free_slot              (free_slot),
        .load_resolve           (load_resolve),
        .load_last_use          (load_last_use),
        .write_start            (write_start),
        .write_fail             (write_fail),
        .write_cancel           (write_cancel),
        .decode_error_valid     (decode_error_valid),
        .decode_error_code      (decode_error_code),
        .decode_error_queue     (decode_error_queue),
        .decode_error_word      (decode_error_word),
        .status_request_valid   (status_request_valid),
        .status_request_queue   (status_request_queue),
        .enable                 (enable),
        .doorbell_base          (doorbell_base),
        .dropped_words          (dropped_words)
    );

    // Rename and retire port
    qarb_rename #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_rename (
        .clk                (core_clk),
        .reset              (core_reset),
        .core_hold          (core_hold),
        .core_clear         (core_clear),
        .retire_valid       (retire_valid),
        .retire_ready       (retire_ready),
        .retire_token       (retire_token),
        .pair_queue         (pair_queue),
        .pair_context       (pair_context),
        .pair_mapped        (pair_mapped),
        .pair_slot          (pair_slot),
        .load_resolve       (load_resolve),
        .load_last_use      (load_last_use),
        .write_start        (write_start),
        .write_fail         (write_fail),
        .write_cancel       (write_cancel),
        .context_write_done (context_write_done),
        .free_slot          (free_slot),
        .free_slots         (free_slots),
        .generation         (generation),
        .token_error_valid  (token_error_valid),
        .token_error_code   (token_error_code),
        .token_error_queue  (token_error_queue),
        .token_error_word   (token_error_word)
    );

    // Queues
    for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
        qarb_queue #(
            .QUEUE (q)
        ) u_queue (
            .clk                    (core_clk),
            .reset                  (core_reset),
            .scan_en                (scan_en),
            .ring_write_valid       (ring_write_valid),
            .ring_write_queue       (ring_write_queue),
            .ring_write_data        (ring_write_data),
            .ring_rollback_valid    (ring_rollback_valid),
            .ring_rollback_queue    (ring_rollback_queue),
            .ring_rollback_position (ring_rollback_position),
            .doorbell_valid         (doorbell_update_valid),
            .doorbell_queue         (doorbell_update_queue),
            .doorbell_position      (doorbell_update_position),
            .rebase_valid           (rebase_valid),
            .grant                  (grant[q]),
            .head_eligible          (head_eligible[q]),
            .head_boundary          (head_boundary[q]),
            .head_kind              (head_kind[q]),
            .head_slot              (head_slot[q]),
            .beat_data              (beat_data[q]),
            .write_position         (write_position[q]),
            .doorbell_pointer       (doorbell_pointer[q]),
            .read_position          (read_position[q]),
            .head_count             (head_count[q])
        );
    end

    // Scheduler
    qarb_scheduler #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_scheduler (
        .clk             (core_clk),
        .reset           (core_reset),
        .config_valid    (config_valid),
        .config_queue    (config_queue),
        .config_priority (config_priority),
        .config_slice    (config_slice),
        .head_eligible   (head_eligible),
        .head_boundary   (head_boundary),
        .head_kind       (head_kind),
        .head_slot       (head_slot),
        .status_pending  (status_pending),
        .room_for_one    (room_for_one),
        .room_for_two    (room_for_two),
        .grant           (grant),
        .status_grant    (status_grant),
        .load_start      (load_start),
        .load_slot       (load_slot),
        .queue_priority  (queue_priority),
        .queue_slice     (queue_slice)
    );

    // Context store
    qarb_context_store u_context_store (
        .clk                  (core_clk),
        .reset                (core_reset),
        .context_word_valid   (context_word_valid),
        .context_word_ready   (context_word_ready),
        .context_word         (context_word),
        .context_word_index   (context_word_index),
        .context_word_slot    (context_word_slot),
        .context_write_cancel (context_write_cancel),
        .context_write_done   (context_write_done),
        .load_start           (load_start),
        .load_slot            (load_slot),
        .chain_advance        (chain_advance),
        .final_ready          (final_ready),
        .port_skid_empty      (port_skid_empty),
        .chain_valid          (chain_valid),
        .chain_data           (chain_data)
    );

    // Crossbar
    qarb_crossbar #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_crossbar (
        .clk              (core_clk),
        .reset            (core_reset),
        .grant            (grant),
        .status_grant     (status_grant),
        .beat_data        (beat_data),
        .status_data      (status_data),
        .chain_valid      (chain_valid),
        .chain_data       (chain_data),
        .generation       (generation),
        .final_ready      (final_ready),
        .port_occupancy   (port_occupancy),
        .final_valid      (final_valid),
        .final_data       (final_data),
        .final_queue      (final_queue),
        .final_kind       (final_kind),
        .final_boundary   (final_boundary),
        .final_last       (final_last),
        .final_token      (final_token),
        .chain_advance    (chain_advance),
        .status_taken     (status_taken),
        .room_for_one     (room_for_one),
        .room_for_two     (room_for_two),
        .beat_error_valid (beat_error_valid),
        .beat_error_queue (beat_error_queue)
    );

    // Status and error packets
    qarb_status #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_status (
        .clk                  (core_clk),
        .reset                (core_reset),
        .decode_error_valid   (decode_error_valid),
        .decode_error_code    (decode_error_code),
        .decode_error_queue   (decode_error_queue),
        .decode_error_word    (decode_error_word),
        .token_error_valid    (token_error_valid),
        .token_error_code     (token_error_code),
        .token_error_queue    (token_error_queue),
        .token_error_word     (token_error_word),
        .beat_error_valid     (beat_error_valid),
        .beat_error_queue     (beat_error_queue),
        .status_request_valid (status_request_valid),
        .status_request_queue (status_request_queue),
        .write_position       (write_position),
        .doorbell_position    (doorbell_pointer),
        .read_position        (read_position),
        .head_count           (head_count),
        .enable               (enable),
        .doorbell_base        (doorbell_base),
        .dropped_words        (dropped_words),
        .queue_priority       (queue_priority),
        .queue_slice          (queue_slice),
        .free_slots           (free_slots),
        .generation           (generation),
        .status_grant         (status_grant),
        .status_taken         (status_taken),
        .status_pending       (status_pending),
        .status_data          (status_data)
    );

    // Output ports
    qarb_output_port u_graphics_port (
        .clk           (core_clk),
        .reset         (core_reset),
        .hold          (core_hold),
        .in_valid      (final_valid[0]),
        .in_data       (final_data[0]),
        .in_queue      (final_queue[0]),
        .in_kind       (final_kind[0]),
        .in_boundary   (final_boundary[0]),
        .in_last       (final_last[0]),
        .in_token      (final_token[0]),
        .in_ready      (final_ready[0]),
        .skid_empty    (port_skid_empty[0]),
        .occupancy     (port_occupancy[0]),
        .port_ready    (gfx_ready),
        .port_valid    (gfx_valid),
        .port_data     (gfx_data),
        .port_queue    (gfx_queue),
        .port_kind     (gfx_kind),
        .port_boundary (gfx_boundary),
        .port_last     (gfx_last),
        .port_token    (gfx_token)
    );

    qarb_output_port u_compute_port (
        .clk           (core_clk),
        .reset         (core_reset),
        .hold          (core_hold),
        .in_valid      (final_valid[1]),
        .in_data       (final_data[1]),
        .in_queue      (final_queue[1]),
        .in_kind       (final_kind[1]),
        .in_boundary   (final_boundary[1]),
        .in_last       (final_last[1]),
        .in_token      (final_token[1]),
        .in_ready      (final_ready[1]),
        .skid_empty    (port_skid_empty[1]),
        .occupancy     (port_occupancy[1]),
        .port_ready    (cmp_ready),
        .port_valid    (cmp_valid),
        .port_data     (cmp_data),
        .port_queue    (cmp_queue),
        .port_kind     (cmp_kind),
        .port_boundary (cmp_boundary),
        .port_last     (cmp_last),
        .port_token    (cmp_token)
    );

endmodule
