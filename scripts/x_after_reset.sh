#!/usr/bin/env bash
# usage: scripts/x_after_reset.sh [DESIGN_JSON] [OUT_DIR]
# Four-state simulation of the RTL in Icarus: both resets held with every input idle, then
# released, and every control output must be 0 or 1 from the end of the core reset on.
set -euo pipefail

design=${1:-design.json}
out=${2:-build/x_after_reset}
root=$(cd "$(dirname "$design")" && pwd)

fail() {
  echo "FAIL x_after_reset: $*"
  exit 1
}

for tool in python3 yosys iverilog vvp; do
  command -v "$tool" > /dev/null || fail "missing tool: $tool"
done
[ -r "$design" ] || fail "cannot read $design"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# RTL files in order, and the memory models from tb/macros for the macros that have one
mapfile -t files < <(python3 - "$design" << 'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
print(design["top"])
for name in design["files"]:
    print("file " + name)
for name in design["macros"] or []:
    print("macro " + name)
EOF
)
top=${files[0]}
sources=()
models=()
blackboxes=()
for entry in "${files[@]:1}"; do
  case $entry in
    file\ *)
      sources+=("$root/${entry#file }")
      ;;
    macro\ *)
      name=${entry#macro }
      if [ -r "$root/tb/macros/$name.v" ]; then
        models+=("$root/tb/macros/$name.v")
        blackboxes+=(--blackboxed-module "$name")
      fi
      ;;
    *)
      fail "cannot read the design entry '$entry'"
      ;;
  esac
done

# the kit's clock gate, whose Liberty has no function for its latch
cat > "$out/cells.v" << 'EOF'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable <= ENA | SE;
    end
  end
  assign GCLK = CLK & enable;
endmodule
EOF
models+=("$out/cells.v")
blackboxes+=(--blackboxed-module ICGx1_ASAP7_75t_R)

for file in "${sources[@]}" "${models[@]}"; do
  [ -r "$file" ] || fail "cannot read $file"
done
[ "$top" = cabinet_rcu ] || fail "the testbench below is written for cabinet_rcu, not $top"

# Icarus cannot elaborate this RTL as written (variable indices into packed multi-dimensional
# arrays, concurrent assertions). Yosys reads it through slang and writes plain Verilog with
# its processes only, so every if and case becomes a multiplexer. An unknown select then gives
# an unknown result, as in gates, where RTL would have taken the else branch.
yosys -q -m slang -l "$out/lower.log" -p "read_slang --keep-hierarchy --ignore-assertions --top $top \
  ${blackboxes[*]} ${sources[*]} ${models[*]}; hierarchy -check -top $top; proc; bwmuxmap; opt_clean; \
  write_verilog -noattr $out/rtl.v" > "$out/lower.out" 2>&1 || fail "yosys could not lower the RTL (log $out/lower.log)"
[ -s "$out/lower.out" ] && fail "yosys warned while lowering the RTL: $(head -n 3 "$out/lower.out")"

# Control outputs, as the Cabinet-RCU interface names them. Data is left out: wb_data
# (unspecified in a slot whose mask bits are clear), apb_prdata (valid only while apb_pready ends
# a read) and scan_out (chain contents, meaningful only in shift). The fields that go with a
# transfer (wb_mask, wb_warp, wb_reg, cr_warp, cr_slot) are held too, although the interface
# leaves them open while their valid is low, because they drive the register file's write
# enables and the scheduler's credit decode.
cat > "$out/x_after_reset_tb.v" << 'EOF'
`timescale 1ps/1ps
module x_after_reset_tb;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;
  reg released = 1'b0;
  integer edges = 0;
  integer checked = 0;
  integer unknown = 0;

  // 943 ps and 5.0 ns
  always begin
    #472 clk = 1'b1;
    #471 clk = 1'b0;
  end
  always #2500 pclk = ~pclk;

  wire        ret0_ready, ret1_ready, ret2_ready, ret3_ready;
  wire        wb_valid;
  wire [1023:0] wb_data;
  wire [31:0] wb_mask;
  wire [5:0]  wb_warp;
  wire [7:0]  wb_reg;
  wire        cr_valid;
  wire [5:0]  cr_warp;
  wire        cr_slot;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [26:0] scan_out;

  // every input idle: no returns, the register file ready, no APB access, scan off
  cabinet_rcu dut (
    .clk(clk), .rst_n(rst_n),
    .ret0_valid(1'b0), .ret0_ready(ret0_ready), .ret0_warp(6'd0), .ret0_slot(1'b0),
    .ret0_lane(5'd0), .ret0_count(6'd0), .ret0_reg(8'd0), .ret0_record(64'd0),
    .ret1_valid(1'b0), .ret1_ready(ret1_ready), .ret1_warp(6'd0), .ret1_slot(1'b0),
    .ret1_lane(5'd0), .ret1_count(6'd0), .ret1_reg(8'd0), .ret1_record(64'd0),
    .ret2_valid(1'b0), .ret2_ready(ret2_ready), .ret2_warp(6'd0), .ret2_slot(1'b0),
    .ret2_lane(5'd0), .ret2_count(6'd0), .ret2_reg(8'd0), .ret2_record(64'd0),
    .ret3_valid(1'b0), .ret3_ready(ret3_ready), .ret3_warp(6'd0), .ret3_slot(1'b0),
    .ret3_lane(5'd0), .ret3_count(6'd0), .ret3_reg(8'd0), .ret3_record(64'd0),
    .wb_valid(wb_valid), .wb_ready(1'b1), .wb_data(wb_data), .wb_mask(wb_mask),
    .wb_warp(wb_warp), .wb_reg(wb_reg),
    .cr_valid(cr_valid), .cr_warp(cr_warp), .cr_slot(cr_slot),
    .pclk(pclk), .presetn(presetn), .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0),
    .apb_paddr(12'd0), .apb_pwdata(32'd0), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(27'd0), .scan_out(scan_out)
  );

  // the first unknown sample of each output is printed
  reg [12:0] reported = 13'd0;

  task check(input integer index, input [8*16-1:0] name, input [63:0] value, input integer width);
    begin
      checked = checked + 1;
      if (^(value & ((64'd1 << width) - 64'd1)) === 1'bx) begin
        unknown = unknown + 1;
        if (!reported[index])
          $display("x_after_reset: %0s is %0b at %0t ps, %0d clk edges after rst_n rose",
                   name, value, $time, edges);
        reported[index] = 1'b1;
      end
    end
  endtask

  // core clock domain, from the 18th edge after rst_n rises
  always @(posedge clk) begin
    if (rst_n) begin
      edges = edges + 1;
      if (edges == 18)
        released = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (released) begin
      check(0, "ret0_ready", ret0_ready, 1);
      check(1, "ret1_ready", ret1_ready, 1);
      check(2, "ret2_ready", ret2_ready, 1);
      check(3, "ret3_ready", ret3_ready, 1);
      check(4, "wb_valid", wb_valid, 1);
      check(5, "wb_mask", wb_mask, 32);
      check(6, "wb_warp", wb_warp, 6);
      check(7, "wb_reg", wb_reg, 8);
      check(8, "cr_valid", cr_valid, 1);
      check(9, "cr_warp", cr_warp, 6);
      check(10, "cr_slot", cr_slot, 1);
    end
  end

  // APB domain, once the core is out of reset and presetn has passed its synchronizer
  always @(negedge pclk) begin
    if (released && presetn) begin
      check(11, "apb_pready", apb_pready, 1);
      check(12, "apb_pslverr", apb_pslverr, 1);
    end
  end

  // both resets low for 24 clk cycles, over four pclk cycles, then released apart
  initial begin
    repeat (24) @(posedge clk);
    @(negedge pclk) presetn = 1'b1;
    @(negedge clk) rst_n = 1'b1;
    wait (released);
    repeat (64) @(posedge clk);
    if (checked == 0 || unknown != 0)
      $display("X_AFTER_RESET FAIL: %0d of %0d samples unknown", unknown, checked);
    else
      $display("X_AFTER_RESET PASS: %0d samples of 13 control outputs over 64 clk cycles", checked);
    $finish(0);
  end

  // watchdog
  initial begin
    #1000000;
    $display("X_AFTER_RESET FAIL: watchdog");
    $finish(0);
  end

endmodule
EOF

iverilog -g2012 -o "$out/sim.vvp" -s x_after_reset_tb "$out/x_after_reset_tb.v" "$out/rtl.v" \
  "${models[@]}" > "$out/compile.log" 2>&1 || fail "iverilog could not compile (log $out/compile.log)"
[ -s "$out/compile.log" ] && fail "iverilog warned: $(head -n 3 "$out/compile.log")"
vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || fail "the simulation stopped (log $out/sim.log)"

# every line is a finding or the verdict
verdict=""
while IFS= read -r line; do
  case $line in
    "x_after_reset: "*) echo "$line" ;;
    "X_AFTER_RESET "*) verdict=$line ;;
    *) fail "cannot read the simulation line '$line' (log $out/sim.log)" ;;
  esac
done < "$out/sim.log"
[ -n "$verdict" ] || fail "the simulation gave no verdict (log $out/sim.log)"
echo "$verdict"
[[ $verdict == "X_AFTER_RESET PASS"* ]]
