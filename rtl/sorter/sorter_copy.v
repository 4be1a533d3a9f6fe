// One lane's copies of the shared slot phase and of the late and far limits.
// The hierarchy is kept so that synthesis does not merge the copies of all lanes back into one register.
(* keep_hierarchy *)
module sorter_copy (
    input  wire        sort_clk,
    input  wire        slot,             // shared phase register
    input  wire [48:0] late_limit_next,  // shared limits, next values
    input  wire [13:0] ahead_limit_next,
    output reg         slot_here = 1'b0,
    output reg  [48:0] late_limit_here = 49'd9,
    output reg  [13:0] ahead_limit_here = 14'd65
);

// The phase toggles in every clock, so the inverted shared register is the
// value it takes next. The limits load the same next values as the shared
// registers, so every copy equals its shared register in every clock.
always @(posedge sort_clk)
    slot_here <= !slot;

always @(posedge sort_clk) begin
    late_limit_here  <= late_limit_next;
    ahead_limit_here <= ahead_limit_next;
end

endmodule
