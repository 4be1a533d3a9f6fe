import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "crossing_structure.py"
COMMON = [ROOT / "rtl" / "common" / f"{name}.v" for name in ("sync_bit", "sync_pulse", "gray_sync", "async_fifo",
                                                             "reset_sync")]

# Two domains and a three-bit configuration value written in clk_a
HEADER = """
module top (input wire clk_a, input wire clk_b, input wire rst_a, input wire rst_b,
            input wire [2:0] value_in, input wire load, output reg [7:0] out = 8'd0);
reg [2:0] value = 3'd0;
reg       flag = 1'b0;
always @(posedge clk_a) begin
    if (load) value <= value_in;
    flag <= ^value_in;
end
"""


def check(tmp_path, body, extra=()):
    design = tmp_path / "top.v"
    design.write_text(HEADER + body + "\nendmodule\n")
    result = subprocess.run([sys.executable, str(TOOL), "--top", "top", "--rtl", str(design), *map(str, COMMON),
                             *extra, "--keep", str(tmp_path / "netlist.json")],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


# ACCEPTED CROSSINGS
def test_single_bit_through_sync_bit(tmp_path):
    code, output = check(tmp_path, """
wire flag_b;
sync_bit u_flag (.clk(clk_b), .d(flag), .q(flag_b));
always @(posedge clk_b) out <= {7'd0, flag_b};
""")
    assert code == 0, output
    assert "| sync_bit | clk_a | clk_b |" in output


def test_held_value_with_sync_pulse(tmp_path):
    code, output = check(tmp_path, """
wire load_b;
sync_pulse u_load (.src_clk(clk_a), .src_rst(rst_a), .src_pulse(load), .dst_clk(clk_b), .dst_rst(rst_b),
                   .dst_pulse(load_b));
always @(posedge clk_b) if (load_b) out <= {5'd0, value};
""")
    assert code == 0, output
    assert "| held data | clk_a | clk_b |" in output


def test_value_through_fifo(tmp_path):
    code, output = check(tmp_path, """
wire [2:0] data_b;
wire empty_b;
async_fifo #(.WIDTH(3), .ADDR(2)) u_fifo (
    .wr_clk(clk_a), .wr_rst(rst_a), .wr_en(load), .wr_data(value_in), .wr_full(), .wr_count(), .wr_in_reset(),
    .rd_clk(clk_b), .rd_rst(rst_b), .rd_en(!empty_b), .rd_data(data_b), .rd_empty(empty_b), .rd_count(),
    .rd_in_reset());
always @(posedge clk_b) if (!empty_b) out <= {5'd0, data_b};
""")
    assert code == 0, output
    assert "| async_fifo | clk_a | clk_b |" in output


# CROSSINGS THAT MUST BE FOUND
def test_raw_flag_is_found(tmp_path):
    code, output = check(tmp_path, """
always @(posedge clk_b) out <= {7'd0, flag};
""")
    assert code == 1
    assert "RAW CROSSING clk_a -> clk_b" in output and "flag" in output


def test_raw_flag_next_to_a_synchronized_value_is_found(tmp_path):
    # The flag is ORed into a register that also takes a synchronized value,
    # which must not pass it as held data.
    code, output = check(tmp_path, """
wire [2:0] value_b;
sync_bit #(.WIDTH(3)) u_value (.clk(clk_b), .d({2'd0, value[0]}), .q(value_b));
always @(posedge clk_b) out <= {4'd0, flag, value_b} | {7'd0, flag};
""")
    assert code == 1
    assert "RAW CROSSING clk_a -> clk_b" in output


def test_value_through_separate_sync_bits_is_found(tmp_path):
    code, output = check(tmp_path, """
wire [2:0] value_b;
sync_bit #(.WIDTH(3)) u_value (.clk(clk_b), .d(value), .q(value_b));
reg [7:0] word = 8'd0;
always @(posedge clk_b) out <= word >> value_b;
""")
    assert code == 1
    assert "MULTI-BIT SYNC_BIT into clk_b" in output and "value" in output


def test_value_held_without_qualifier_is_found(tmp_path):
    code, output = check(tmp_path, """
always @(posedge clk_b) out <= {5'd0, value};
""")
    assert code == 1
    assert output.count("RAW CROSSING clk_a -> clk_b") == 1


# THE DESIGN
def test_design_has_no_crossing_outside_the_blocks(tmp_path):
    result = subprocess.run([sys.executable, str(TOOL), "--min-domains", "10",
                             "--keep", str(tmp_path / "netlist.json")],
                            capture_output=True, text=True, timeout=600)
    print(result.stdout + result.stderr)
    assert "clock domains:" in result.stdout, result.stderr
    assert result.returncode == 0, "\n".join(line for line in result.stdout.splitlines()
                                             if not line.startswith("|"))
