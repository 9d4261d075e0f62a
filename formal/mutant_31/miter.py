#!/usr/bin/env python3
"""Writes a miter of two cut copies of fwp_core with their flops exposed.

Usage: miter.py acquisition|processing [--search] GOLD.json GATE.json MITER.sv
With --search only the outputs are compared, and the clocks run together
out of reset, which narrows a search for a difference without making
what it finds less real.
"""

import json
import re
import sys

# outputs of each part that the rest of the die reads
ACQUISITION_OUTPUTS = [
    "fl_rd_data", "bank_a_men", "bank_a_ren", "bank_a_addr", "bank_b_men", "bank_b_wen",
    "bank_b_addr", "bank_b_din", "late_strobes_gray", "core_clk", "acc_clk", "proc_clk",
    "reg_clk", "cap_clk_free", "cap_clk", "rpt_clk_free", "tx_clk", "ring_clk", "core_rst_n",
    "pipe_rst_n", "cap_hard_rst_n", "cap_rst_n", "rpt_hard_rst_n", "rpt_adc_reset", "ring_rst_n",
]
PROCESSING_OUTPUTS = [
    "frame_take", "fl_rd_en", "fl_rd_addr", "filter_busy", "detect_busy", "refine_busy",
    "pipe_rst_n", "dropped", "frame_cycles", "frames", "extra_peaks", "rfifo_wr_en",
]

# data of a channel, which the lockstep of the channels leaves out. the filter
# reads the channels one after the other, so its read stages differ too
CHANNEL_DATA = {
    "u_capture.sample": None,
    "u_sample_fifo.storage": [b for entry in range(8) for b in (10 * entry + 8, 10 * entry + 9)],
    "u_accumulate.take_data": [8, 9],
    "u_accumulate.read_sample": None,
    "u_accumulate.add_sample": None,
    "u_accumulate.read_data0": None,
    "u_accumulate.read_data1": None,
    "u_accumulate.write_data": None,
    "u_accumulate.prior_data": None,
    "u_accumulate.fl_rd_data": None,
    "u_accumulate.filter_read1": None,
    "u_accumulate.filter_read2": None,
}

# processing state that an extra clock edge in idle can change, with the
# number of common edges after which both copies hold the same value again
DETECT_FLUSH = {
    "stage1_data": 15, "stage1_step": 16, "stage1_bin": 1, "stage1_chan": 1,
    "stage2_data": 16, "stage2_bin": 2, "stage2_chan": 2,
    "stage3_data": 17, "stage3_bin": 3, "stage3_chan": 3,
    "stage4_data": 18, "stage4_bin": 4, "stage4_chan": 4,
    "stage4_above": 18, "stage4_least": 18, "stage4_rise": 19, "stage4_level": 19, "stage5_data": 19,
    "finish_chan": 5,
}


def flush(name):
    match = re.fullmatch(r"u_filter\.g_tap\[(\d+)\]\.(tap_bin|tap_triple|pair_sum|high_term|partial|g_add\.next_sum)", name)
    if match:
        tap, field = int(match.group(1)), match.group(2)
        if field in ("tap_bin", "tap_triple"):
            return 1
        if field in ("pair_sum", "high_term"):
            return 2
        if field == "partial":
            return 14 - tap
        return 13 - tap
    match = re.fullmatch(r"u_detect\.(\w+)", name)
    if match and match.group(1) in DETECT_FLUSH:
        return DETECT_FLUSH[match.group(1)]
    if name == "chan_done_chan":
        return 6
    if name in ("u_refine.first_divisor", "u_refine.first_remainder", "u_refine.first_info"):
        return 1
    match = re.fullmatch(r"u_refine\.g_divide\[(\d)\]\.(divisor|remainder|quotient|info)", name)
    if match:
        return int(match.group(1)) + 1
    return {"walk_index": 5, "u_refine.class_last": 6, "u_refine.walk": 6, "rfifo_wr_data": 7}.get(name, 0)


# filter state under the names the processing cut gives it
FILTER_STATE = [
    ("processing", "filter_busy"), ("start_pulse", "frame_take"), ("read_active", "u_filter.read_active"),
    ("read_gap", "u_filter.read_gap"), ("read_word", "u_filter.read_word"), ("read_enable", "fl_rd_en"),
    ("read_delay", "u_filter.read_delay"), ("load_index", "u_filter.load_index"),
    ("bin_valid", "u_filter.bin_valid"), ("product_valid", "u_filter.product_valid"),
    ("y_valid_q", "u_detect.y_valid"), ("y_index", "u_filter.y_index"),
]

# least number of common edges since the last extra edge while a stage holds
# valid data, counted from the edge that starts a frame
VALID_AGE = [
    ("gold_u_detect_stage1_valid", 19), ("gold_u_detect_stage2_valid", 20),
    ("gold_u_detect_stage3_valid", 21), ("gold_u_detect_stage4_valid", 22),
    ("gold_echo_valid", 23), ("gold_u_detect_finish", 23), ("gold_chan_done", 24),
    ("gold_u_refine_first_valid", 24), ("gold_rfifo_wr_en", 30),
] + [(f"gold_u_refine_g_divide_{s}__valid", 24 + s) for s in range(1, 6)]


def ports(path):
    modules = json.load(open(path))["modules"]
    if len(modules) != 1:
        sys.exit(f"miter.py: {path} holds {len(modules)} modules")
    (body,) = modules.values()
    return {name: (port["direction"], len(port["bits"])) for name, port in body["ports"].items()}


def escaped(name):
    return name if name.isidentifier() else "\\" + name + " "


def local(copy, name):
    return copy + "_" + re.sub(r"\W", "_", name)


def main():
    arguments = sys.argv[1:]
    part = arguments.pop(0)
    search = arguments[0] == "--search"
    if search:
        arguments.pop(0)
    copies = {"gold": ports(arguments[0]), "gate": ports(arguments[1])}
    gold = copies["gold"]
    boundary = ACQUISITION_OUTPUTS if part == "acquisition" else PROCESSING_OUTPUTS
    inputs = [n for n, (d, _) in gold.items() if d == "input"]
    if inputs != [n for n, (d, _) in copies["gate"].items() if d == "input"]:
        sys.exit("miter.py: the two copies have different inputs")
    exposed = {c: [n for n, (d, _) in p.items() if d == "output"] for c, p in copies.items()}
    for copy in copies:
        missing = [n for n in boundary if n not in exposed[copy]]
        if missing:
            sys.exit(f"miter.py: not exposed in the {copy} copy: {' '.join(missing)}")
        if len({local(copy, n) for n in exposed[copy]}) != len(exposed[copy]):
            sys.exit("miter.py: two exposed names map to one local name")
    # state that a mutant leaves unread is gone from its copy
    outputs = [n for n in exposed["gold"] if n in exposed["gate"]]

    # copies, each with its own results of the cut arithmetic
    cuts = [n for n in inputs if re.fullmatch(r"cut_\d+_out", n)]
    shared = [n for n in inputs if n not in cuts and not (part == "processing" and n in ("acc_frame_done", "walk_value"))]
    lines = [f"// generated by formal/mutant_31/miter.py from the {part} cut of fwp_core", f"module {part}_miter ("]
    miter_inputs = [f"  input wire [{gold[n][1] - 1}:0] {n}" for n in shared]
    if part == "processing":
        miter_inputs += ["  input wire [3:0] frame_done_gold", "  input wire [3:0] frame_done_gate",
                         "  input wire [511:0] walk_table"]
    for copy in ("gold", "gate"):
        miter_inputs += [f"  input wire [{gold[n][1] - 1}:0] {copy}_{n}" for n in cuts]
    lines.append(",\n".join(miter_inputs))
    lines.append(");")
    lines.append("")
    for copy in ("gold", "gate"):
        for name in exposed[copy]:
            lines.append(f"  wire [{copies[copy][name][1] - 1}:0] {local(copy, name)};")
    lines.append("")
    for copy in ("gold", "gate"):
        connections = [f"    .{n} ({n})" for n in shared]
        connections += [f"    .{n} ({copy}_{n})" for n in cuts]
        if part == "processing":
            connections.append(f"    .acc_frame_done (frame_done_{copy})")
            connections.append(f"    .walk_value (walk_table[8*{local(copy, 'walk_index')} +: 8])")
        connections += [f"    .{escaped(n)}({local(copy, n)})" for n in exposed[copy]]
        lines.append(f"  {copy} u_{copy} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    lines.append("  // both copies start in reset with every clock low. the gate latches have no")
    lines.append("  // reset and would otherwise start apart, which no die shows after one low phase")
    lines.append("  initial assume (!rst_n_pad && !core_clk_pad && !adc_clk_pad && !ring_clk_pad);")
    lines.append("")

    if cuts:
        lines.append("  // a cut cell gives equal results for equal operands, as any function does")
        for name in cuts:
            operand = name[:-len("out")] + "in"
            lines.append(f"  always @* assume (gold_{operand} != gate_{operand} || gold_{name} == gate_{name});")
        lines.append("")

    if part == "processing":
        lines.append("  // filter rules, proved apart on the filter alone")
        lines.append("  wire [11:0] filter_holds;")
        lines.append("  filter_rules u_filter_rules (")
        rules = []
        for port, name in FILTER_STATE:
            if name not in exposed["gold"]:
                sys.exit(f"miter.py: {name} is not exposed")
            rules.append(f"    .{port} ({local('gold', name)})")
        rules.append("    .holds (filter_holds)")
        lines.append(",\n".join(rules))
        lines.append("  );")
        lines.append("  always @* assume (&filter_holds);")
        lines.append("")
        lines.append("  // frame-done as the acquisition check leaves it")
        lines.append("  always @* assume ((&frame_done_gold) == (&frame_done_gate));")
        lines.append("  always @* assume (!(|frame_done_gold) || (|frame_done_gate));")
        lines.append("")
        lines.append("  // core_clk is the one clock left in this cut, so a step without one of its")
        lines.append("  // edges adds nothing that the edge steps do not already cover")
        lines.append("  reg core_clock_seen;")
        lines.append("  always @($global_clock) core_clock_seen <= core_clk_pad;")
        lines.append("  always @* assume (core_clk_pad != core_clock_seen);")
        lines.append("")
        lines.append("  // common edges of the two processing clocks since the last edge of only one")
        lines.append("  reg       gold_clock_seen;")
        lines.append("  reg       gate_clock_seen;")
        lines.append("  reg [5:0] common_seen;")
        lines.append("  reg       wake_seen;")
        lines.append("  reg       write_seen;")
        lines.append("  wire      gold_rise = gold_proc_clk && !gold_clock_seen;")
        lines.append("  wire      gate_rise = gate_proc_clk && !gate_clock_seen;")
        lines.append("  wire      extra = gold_rise != gate_rise;")
        lines.append("  wire [5:0] common = extra ? 6'd0 :")
        lines.append("                     (gold_rise && common_seen != 6'd63) ? common_seen + 6'd1 : common_seen;")
        lines.append("  initial begin")
        lines.append("    gold_clock_seen = 1'b0;")
        lines.append("    gate_clock_seen = 1'b0;")
        lines.append("    common_seen = 6'd63;")
        lines.append("  end")
        lines.append("  always @($global_clock) begin")
        lines.append("    gold_clock_seen <= gold_proc_clk;")
        lines.append("    gate_clock_seen <= gate_proc_clk;")
        lines.append("    common_seen <= common;")
        lines.append("    wake_seen <= rfifo_wr_wake;")
        lines.append("    write_seen <= gate_rfifo_wr_en;")
        lines.append("  end")
        lines.append("")

    lines.append("  // outputs")
    for name in boundary:
        lines.append(f"  always @* assert ({local('gold', name)} == {local('gate', name)});  // output {name}")
    if part == "acquisition":
        lines.append("  always @* assert ((&gold_acc_frame_done) == (&gate_acc_frame_done));  // output all frames done")
        lines.append("  always @* assert (!(|gold_acc_frame_done) || (|gate_acc_frame_done));  // output any frame done")
    else:
        lines.append("  always @* assert (!gold_rfifo_wr_en || gold_rfifo_wr_data == gate_rfifo_wr_data);  // output rfifo_wr_data")
        lines.append("  // the report FIFO must see no write and no reset handshake before an extra edge")
        lines.append("  always @* assert (!(gate_rise && !gold_rise) || (!write_seen && !wake_seen));  // output write on an extra edge")
    lines.append("")

    if search:
        lines.append("  // one cycle of every clock in two steps, reset released after the first")
        lines.append("  reg phase = 1'b0;")
        lines.append("  reg started = 1'b0;")
        lines.append("  always @($global_clock) begin")
        lines.append("    phase <= !phase;")
        lines.append("    started <= 1'b1;")
        lines.append("  end")
        lines.append("  always @* assume (core_clk_pad == phase && adc_clk_pad == phase && ring_clk_pad == phase);")
        lines.append("  always @* assume (!test_mode && !scan_en && rst_n_pad == started);")
        lines.append("")
        lines.append("endmodule")
        open(arguments[2], "w").write("\n".join(lines) + "\n")
        return

    states = [n for n in outputs if n not in boundary and not n.startswith("cut_") and
              n not in ("acc_frame_done", "proc_clk", "walk_index", "rfifo_wr_data")]
    if part == "acquisition":
        lines.append("  // every other state equal, frame-done of channel 2 no later than without the mutant")
        for name in states:
            if re.fullmatch(r"g_accumulate\[2\]\.u_accumulate\.frame_done(_q)?", name):
                continue
            lines.append(f"  always @* assert ({local('gold', name)} == {local('gate', name)});")
        lines.append("  always @* assert (gold_acc_frame_done[1:0] == gate_acc_frame_done[1:0] && gold_acc_frame_done[3] == gate_acc_frame_done[3]);")
        lines.append("  always @* assert (!gold_acc_frame_done[2] || gate_acc_frame_done[2]);")
        lines.append("")
        lines.append("  // channels 0 and 2 in lockstep apart from their samples")
        lines.append("  always @* assert (gold_acc_frame_done[2] == gold_acc_frame_done[0]);")
        pairs = 0
        for name in states:
            match = re.fullmatch(r"(g_channel|g_accumulate)\[0\]\.(.*)", name)
            if not match:
                continue
            other = f"{match.group(1)}[2].{match.group(2)}"
            if other not in exposed["gold"]:
                sys.exit(f"miter.py: {other} is not exposed")
            bits = CHANNEL_DATA.get(match.group(2), "all")
            if bits is None:
                continue
            if bits == "all":
                lines.append(f"  always @* assert ({local('gold', name)} == {local('gold', other)});")
            else:
                for bit in bits:
                    lines.append(f"  always @* assert ({local('gold', name)}[{bit}] == {local('gold', other)}[{bit}]);")
            pairs += 1
        if pairs < 40:
            sys.exit(f"miter.py: only {pairs} lockstep pairs found")
    else:
        lines.append("  // state an extra edge leaves apart is equal again after enough common edges")
        for name in states:
            if name == "u_clock_reset.u_proc_gate.u_icg.enable":
                continue
            edges = flush(name)
            condition = f"common < 6'd{edges} || " if edges else ""
            lines.append(f"  always @* assert ({condition}{local('gold', name)} == {local('gate', name)});")
        for name, edges in (("walk_index", 5), ("rfifo_wr_data", 7)):
            lines.append(f"  always @* assert (common < 6'd{edges} || {local('gold', name)} == {local('gate', name)});")
        lines.append("")
        lines.append("  // valid data only well after the edge that starts a frame")
        lines.append("  always @* assert (!gold_filter_busy || common >= 6'd1);")
        for bit in range(4):
            lines.append(f"  always @* assert (!gold_u_filter_read_delay[{bit}] || common >= 6'd{bit + 2});")
        lines.append("  always @* assert (!gold_u_filter_bin_valid || common >= 6'd5);")
        lines.append("  always @* assert (!gold_u_filter_product_valid || common >= 6'd6);")
        lines.append("  always @* assert (!gold_filter_busy || gold_u_filter_y_index == 11'd2047 ||")
        lines.append("    {6'd0, common} >= ((gold_u_filter_y_index > 11'd56) ? 12'd63 : {1'b0, gold_u_filter_y_index} + 12'd7));")
        lines.append("  always @* assert (!gold_u_detect_y_valid || common >= 6'd18);")
        for name, edges in VALID_AGE:
            if name not in {local("gold", n) for n in exposed["gold"]}:
                sys.exit(f"miter.py: {name} is not exposed")
            lines.append(f"  always @* assert (!{name} || common >= 6'd{edges});")
    lines.append("")
    lines.append("endmodule")
    open(arguments[2], "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
