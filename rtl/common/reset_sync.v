// Reset synchronizer: asynchronous assertion, release after two clocks.
// Kept as its own cell so that synthesis never merges the synchronizers of
// different units, which would pull their release logic away from them.
(* keep_hierarchy *)
module reset_sync (
    input  wire clk,
    input  wire rst_in,
    output wire rst_out
);

(* async_reg = "true" *) reg [1:0] stages = 2'b11;

always @(posedge clk or posedge rst_in)
    if (rst_in)
        stages <= 2'b11;
    else
        stages <= {stages[0], 1'b0};

assign rst_out = stages[1];

endmodule
