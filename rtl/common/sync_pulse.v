// Single-cycle pulse crossing through a toggle and a two-flop synchronizer.
module sync_pulse (
    input  wire src_clk,
    input  wire src_rst,
    input  wire src_pulse,
    input  wire dst_clk,
    input  wire dst_rst,
    output wire dst_pulse
);

// Pulses closer together than about three destination clocks merge.

// Neither reset touches the toggle or its copies, because clearing one side
// alone shows the other a change that was never sent. The toggle keeps its
// value through a source reset, and a pulse presented during that reset is
// not sent. A destination reset only holds the last
// copy, so a pulse that arrives meanwhile comes out once when it ends.
reg src_toggle = 1'b0;

always @(posedge src_clk)
    if (src_pulse && !src_rst)
        src_toggle <= ~src_toggle;

(* async_reg = "true" *) reg [1:0] meta = 2'b00;
reg last = 1'b0;

always @(posedge dst_clk) begin
    meta <= {meta[0], src_toggle};
    if (!dst_rst)
        last <= meta[1];
end

assign dst_pulse = !dst_rst && (meta[1] ^ last);

endmodule
