// Reset request synchronizer
module qarb_reset_sync (
    input  logic clk,
    input  logic reset_n,
    output logic reset_request
);

    logic stage1;
    logic stage2;

    // Sample the raw pin
    // The kit's scan flop has no asynchronous reset, so the pin is sampled like any other asynchronous input.
    always_ff @(posedge clk) begin
        stage1 <= !reset_n;
        stage2 <= stage1;
    end

    assign reset_request = stage2;

endmodule
