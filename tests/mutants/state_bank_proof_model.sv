// State bank macro for the head kind proof
// Both copies of the queue read the same free word from the miter's state_bank_read_data in every step, and the
// miter requires both copies to drive the bank's inputs alike. Real banks that see the same inputs return the same
// words, so a proof with any shared word covers them, without the bank's 8,192 bits in each copy.
module fakeregfile_128x64 (
    input  logic        wclk,
    input  logic [6:0]  waddr_in,
    input  logic        wen_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in,
    input  logic        rclk,
    input  logic [6:0]  raddr_in,
    input  logic        ren_in,
    output logic [63:0] rdata_out
);

    assign rdata_out = head_kind_miter.state_bank_read_data;

endmodule
