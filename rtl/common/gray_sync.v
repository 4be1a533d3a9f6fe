// Counter value crossing as Gray code; the source must step by at most one per source clock.
module gray_sync #(
    parameter WIDTH = 48
) (
    input  wire             src_clk,
    input  wire [WIDTH-1:0] src_count,
    input  wire             dst_clk,
    output reg  [WIDTH-1:0] dst_count = {WIDTH{1'b0}}
);

reg [WIDTH-1:0] src_gray = {WIDTH{1'b0}};

always @(posedge src_clk)
    src_gray <= src_count ^ (src_count >> 1);

(* async_reg = "true" *) reg [WIDTH-1:0] meta = {WIDTH{1'b0}};
(* async_reg = "true" *) reg [WIDTH-1:0] sync = {WIDTH{1'b0}};

// GRAY TO BINARY
// The conversion takes two clocks, so no path runs along the whole XOR
// chain: the first forms each bit's XOR up to the top of its block of eight,
// the second adds the parities of the blocks above.
localparam BLOCK = 8;

function [WIDTH-1:0] block_prefix;
    input [WIDTH-1:0] g;
    integer i;
    begin
        for (i = WIDTH - 1; i >= 0; i = i - 1)
            if (i == WIDTH - 1 || i % BLOCK == BLOCK - 1)
                block_prefix[i] = g[i];
            else
                block_prefix[i] = block_prefix[i+1] ^ g[i];
    end
endfunction

function [WIDTH-1:0] add_blocks_above;
    input [WIDTH-1:0] prefix;
    integer i;
    reg above;
    begin
        above = 1'b0;
        for (i = WIDTH - 1; i >= 0; i = i - 1) begin
            add_blocks_above[i] = prefix[i] ^ above;
            if (i % BLOCK == 0)
                above = above ^ prefix[i];
        end
    end
endfunction

reg [WIDTH-1:0] prefix = {WIDTH{1'b0}};

always @(posedge dst_clk) begin
    meta      <= src_gray;
    sync      <= meta;
    prefix    <= block_prefix(sync);
    dst_count <= add_blocks_above(prefix);
end

endmodule
