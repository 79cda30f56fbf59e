#!/usr/bin/env bash
# Small stitched netlists for the flush bench
set -euo pipefail

out=${1:?usage: mini_chains.sh OUT_DIR}
mkdir -p "$out"
tab=$'\t'

# Tile, chain 0 on clk through a clock gate, chain 1 on ring_clk with an inverter at its end
cat > "$out/tile.v" <<'EOF'
module m2l_tile(clk, rst_n, ring_clk, ring_rst_n, data_in, data_out, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input ring_clk;
  input ring_rst_n;
  input [1:0] data_in;
  output data_out;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire gclk;
  wire q0n, q1n, q2n, q3n, d2;
  wire r0n, r1n, r2n;
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(data_in[0]), .SE(scan_en), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(q0n));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(q0n), .SE(scan_en), .SI(q0n), .QN(q1n));
  AND2x2_ASAP7_75t_R a2 (.A(q1n), .B(data_in[1]), .Y(d2));
  SDFHx1_ASAP7_75t_R f2 (.CLK(gclk), .D(d2), .SE(scan_en), .SI(q1n), .QN(q2n));
  SDFHx1_ASAP7_75t_R f3 (.CLK(gclk), .D(q2n), .SE(scan_en), .SI(q2n), .QN(q3n));
  BUFx2_ASAP7_75t_R b0 (.A(q3n), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R r0 (.CLK(ring_clk), .D(data_in[1]), .SE(scan_en), .SI(scan_in[1]), .QN(r0n));
  SDFHx1_ASAP7_75t_R r1 (.CLK(ring_clk), .D(r0n), .SE(scan_en), .SI(r0n), .QN(r1n));
  SDFHx1_ASAP7_75t_R r2 (.CLK(ring_clk), .D(r1n), .SE(scan_en), .SI(r1n), .QN(r2n));
  INVx1_ASAP7_75t_R i0 (.A(r2n), .Y(scan_out[1]));
  XOR2x2_ASAP7_75t_R x0 (.A(q3n), .B(r2n), .Y(data_out));
  TAPCELL_ASAP7_75t_L tap ();
endmodule
EOF
printf '%s\n' "chain${tab}clock${tab}scan_in${tab}scan_out${tab}flops${tab}inversions" \
  "0${tab}clk${tab}scan_in[0]${tab}scan_out[0]${tab}4${tab}4" \
  "1${tab}ring_clk${tab}scan_in[1]${tab}scan_out[1]${tab}3${tab}4" > "$out/tile_chains.tsv"

# Top, two tiles and one flop of its own in each chain
cat > "$out/top.v" <<'EOF'
module m2l_top(clk, rst_n, ring_clk, ring_rst_n, data_out, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input ring_clk;
  input ring_rst_n;
  output [1:0] data_out;
  input scan_en;
  input test_mode;
  input [2:0] scan_in;
  output [2:0] scan_out;
  wire a0n, a1n, b0n;
  wire [1:0] t0_out, t1_out;
  SDFHx1_ASAP7_75t_R a0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(a0n));
  m2l_tile t0 (.clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .data_in({a1n, a0n}),
    .data_out(data_out[0]), .scan_en(scan_en), .test_mode(test_mode), .scan_in({scan_in[2], a0n}),
    .scan_out(t0_out));
  m2l_tile t1 (.clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .data_in({a0n, a1n}),
    .data_out(data_out[1]), .scan_en(scan_en), .test_mode(test_mode), .scan_in({t0_out[1], scan_in[1]}),
    .scan_out(t1_out));
  SDFHx1_ASAP7_75t_R a1 (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(t1_out[0]), .QN(a1n));
  SDFHx1_ASAP7_75t_R b0 (.CLK(ring_clk), .D(1'b0), .SE(scan_en), .SI(t1_out[1]), .QN(b0n));
  assign scan_out = {b0n, a1n, t0_out[0]};
endmodule
EOF
printf '%s\n' "chain${tab}clock${tab}scan_in${tab}scan_out${tab}flops${tab}inversions" \
  "0${tab}clk${tab}scan_in[0]${tab}scan_out[0]${tab}5${tab}5" \
  "1${tab}clk${tab}scan_in[1]${tab}scan_out[1]${tab}5${tab}5" \
  "2${tab}ring_clk${tab}scan_in[2]${tab}scan_out[2]${tab}7${tab}9" > "$out/top_chains.tsv"

echo "mini_chains: tile and top netlists with their chain files in $out"
