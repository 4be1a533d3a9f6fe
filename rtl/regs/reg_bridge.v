// Register access bridge from eth_clk to one other clock domain, with reset and timeout status.
module reg_bridge #(
    parameter TIMEOUT = 1024    // eth_clk cycles, 8.2 us
) (
    input  wire        eth_clk,
    input  wire        eth_rst,
    input  wire        req,
    input  wire [15:0] addr,
    input  wire        wr,
    input  wire [31:0] wdata,
    output reg         done = 1'b0,
    output reg  [31:0] rdata = 32'd0,      // valid with done only
    output reg  [2:0]  status = 3'd0,
    output wire        in_reset,         // target reset as seen in eth_clk

    input  wire        tgt_clk,
    input  wire        tgt_rst,
    output reg         tgt_req = 1'b0,
    output reg  [15:0] tgt_addr = 16'd0,
    output reg         tgt_wr = 1'b0,
    output reg  [31:0] tgt_wdata = 32'd0,
    input  wire        tgt_ack,
    input  wire [31:0] tgt_rdata,
    input  wire [2:0]  tgt_status
);

// A request is a step of a two-bit Gray sequence number. The target
// answers by copying the number back with its data and status. The
// request bus is held from before the step until the answer, and the
// answer bus from before its step until the next request, so both buses
// cross as quasi-static values. Their routed delay must stay below one
// eth_clk period.

localparam ST_RESET   = 3'd2,
           ST_TIMEOUT = 3'd3;

function [1:0] gray_next;
    input [1:0] g;
    case (g)
    2'b00:   gray_next = 2'b01;
    2'b01:   gray_next = 2'b11;
    2'b11:   gray_next = 2'b10;
    default: gray_next = 2'b00;
    endcase
endfunction

// ETH SIDE
reg  [1:0]  req_seq = 2'b00;
reg  [15:0] bus_addr = 16'd0;
reg         bus_wr = 1'b0;
reg  [31:0] bus_wdata = 32'd0;

reg  [1:0]  ack_seq = 2'b00;
reg  [31:0] ack_rdata = 32'd0;
reg  [2:0]  ack_status = 3'd0;

wire [1:0]  ack_seq_eth;
wire        target_in_reset;

sync_bit #(.WIDTH(2)) u_ack_seq (.clk(eth_clk), .d(ack_seq), .q(ack_seq_eth));
sync_bit #(.WIDTH(1), .INIT(1)) u_in_reset (.clk(eth_clk), .d(tgt_rst), .q(target_in_reset));

assign in_reset = target_in_reset;

// After a timeout the bridge stays stale until the target answers the
// old request, so a new request never changes the bus under a target that
// may still sample it. A stale bridge answers at once.
reg        issue = 1'b0;
reg        waiting = 1'b0;
reg        stale = 1'b1;
reg [$clog2(TIMEOUT+1)-1:0] timer = 0;

wire answered = (ack_seq_eth == req_seq);

always @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) begin
        issue   <= 1'b0;
        waiting <= 1'b0;
        stale   <= 1'b1;
        done    <= 1'b0;
        timer   <= 0;
    end else begin
        done  <= 1'b0;
        rdata <= 32'd0;
        issue <= 1'b0;

        if (stale && answered && !waiting)
            stale <= 1'b0;

        if (req) begin
            if (target_in_reset) begin
                done   <= 1'b1;
                status <= ST_RESET;
            end else if (stale && !answered) begin
                done   <= 1'b1;
                status <= ST_TIMEOUT;
            end else begin
                bus_addr  <= addr;
                bus_wr    <= wr;
                bus_wdata <= wdata;
                issue     <= 1'b1;
                stale     <= 1'b0;
            end
        end

        if (issue) begin
            req_seq <= gray_next(req_seq);
            waiting <= 1'b1;
            timer   <= 0;
        end

        if (waiting) begin
            timer <= timer + 1'b1;
            if (answered) begin
                waiting <= 1'b0;
                done    <= 1'b1;
                rdata   <= ack_rdata;
                status  <= ack_status;
            end else if (target_in_reset) begin
                waiting <= 1'b0;
                stale   <= 1'b1;
                done    <= 1'b1;
                status  <= ST_RESET;
            end else if (timer == TIMEOUT - 1) begin
                waiting <= 1'b0;
                stale   <= 1'b1;
                done    <= 1'b1;
                status  <= ST_TIMEOUT;
            end
        end
    end

// TARGET SIDE
// While the target is in reset every request is answered with status 2,
// which keeps the sequence numbers of both sides in step.
wire [1:0] req_seq_tgt;
reg  [1:0] seen_seq = 2'b00;
reg        busy = 1'b0;

sync_bit #(.WIDTH(2)) u_req_seq (.clk(tgt_clk), .d(req_seq), .q(req_seq_tgt));

always @(posedge tgt_clk) begin
    tgt_req <= 1'b0;
    if (tgt_rst) begin
        seen_seq   <= req_seq_tgt;
        ack_seq    <= req_seq_tgt;
        ack_rdata  <= 32'd0;
        ack_status <= ST_RESET;
        busy       <= 1'b0;
    end else if (busy) begin
        if (tgt_ack) begin
            ack_rdata  <= tgt_rdata;
            ack_status <= tgt_status;
            ack_seq    <= seen_seq;
            busy       <= 1'b0;
        end
    end else if (req_seq_tgt != seen_seq) begin
        seen_seq  <= req_seq_tgt;
        tgt_addr  <= bus_addr;
        tgt_wr    <= bus_wr;
        tgt_wdata <= bus_wdata;
        tgt_req   <= 1'b1;
        busy      <= 1'b1;
    end
end

endmodule
