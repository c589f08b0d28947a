"""Writes a copy of one RTL module with one mutant of the bench put in by hand.

The copy's module is renamed NAME_mutant, so that a miter can hold it beside the original,
unless --keep-name asks for a copy that replaces the original in a simulation. Each edit
must match exactly once in the RTL.
"""

import argparse
import re
import sys
from pathlib import Path

# Mutant name: RTL file, text to replace, replacement
MUTANTS = {
    # lane_gearbox.v:36, slip_taken stuck at 0 as the condition of the kept-bits select
    "gearbox_slip_select": (
        "rtl/lane_gearbox.v",
        "wire [4:0]  kept = slip_taken ? {ordered[3:0], 1'b0} : ordered;",
        "wire [4:0]  kept = 1'b0 ? {ordered[3:0], 1'b0} : ordered;",
    ),
    # lane_gearbox.v:66, slip_pending stuck at 0
    "gearbox_slip_pending": (
        "rtl/lane_gearbox.v",
        "wire        slip_request = slip | slip_pending;",
        "wire        slip_request = slip | 1'b0;",
    ),
    # lane_gearbox.v:59, 'word_ready && !hold' stuck at 1 in the logic of word
    "gearbox_word_enable": (
        "rtl/lane_gearbox.v",
        "        end else if (word_ready && !hold) begin\n"
        "            word <= merged;\n"
        "            word_time <= last_time;\n"
        "        end\n",
        "        end else begin\n"
        "            word <= merged;\n"
        "            if (word_ready && !hold) begin\n"
        "                word_time <= last_time;\n"
        "            end\n"
        "        end\n",
    ),
    # mbist_engine.v:77, ta_go stuck at 1 in 'ta_go && !active'
    "mbist_access_start": (
        "rtl/mbist_engine.v",
        "assign begin_access = ta_go && !active && !start;",
        "assign begin_access = 1'b1 && !active && !start;",
    ),
    # mbist_engine.v:169, march_end inverted as the condition in the logic of timer
    "mbist_march_end": (
        "rtl/mbist_engine.v",
        "                    if (march_end) begin\n"
        "                        state <= STATE_WAIT;\n"
        "                        timer <= 2'd1;\n"
        "                    end\n",
        "                    if (march_end) begin\n"
        "                        state <= STATE_WAIT;\n"
        "                    end\n"
        "                    if (!march_end) begin\n"
        "                        timer <= 2'd1;\n"
        "                    end\n",
    ),
    # sram_256x48.v:30, bist_changed never reset
    "sram_bist_changed": (
        "rtl/sram_256x48.v",
        "            bist_enable_q <= 1'b0;\n"
        "            bist_changed  <= 1'b0;\n"
        "        end else begin\n"
        "            bist_enable_q <= bist_enable;\n"
        "            bist_changed  <= bist_change_next;\n"
        "        end\n"
        "    end\n",
        "            bist_enable_q <= 1'b0;\n"
        "        end else begin\n"
        "            bist_enable_q <= bist_enable;\n"
        "        end\n"
        "    end\n"
        "\n"
        "    always @(posedge clk) begin\n"
        "        bist_changed <= bist_change_next;\n"
        "    end\n",
    ),
    # mbist_engine.v:131, begin_access inverted as the condition in the logic of state, which
    # starts a test access one cycle late
    "mbist_access_late": (
        "rtl/mbist_engine.v",
        "                    end else if (begin_access) begin\n"
        "                        state        <= STATE_ENTER;\n",
        "                    end else begin\n"
        "                        if (!begin_access) begin\n"
        "                            state    <= STATE_ENTER;\n"
        "                        end\n"
        "                    end\n"
        "                    if (!begin_march && begin_access) begin\n",
    ),
    # lane_phase_tracker.v:115, frequency[2] inverted in the phase accumulator's sum
    "tracker_frequency_bit": (
        "rtl/lane_phase_tracker.v",
        "wire [17:0] phase_next = phase + {{4{frequency[13]}}, frequency} +",
        "wire [17:0] phase_next = phase + {{4{frequency[13]}}, frequency ^ 14'd4} +",
    ),
    # mbist_engine.v:155, state[2] stuck at 0 in the match of STATE_MARCH for bist_mem_enable,
    # which also matches STATE_RELEASE, the only reachable state with state[1:0] == 2
    "mbist_release_enable": (
        "rtl/mbist_engine.v",
        "                STATE_RELEASE: begin\n"
        "                    state       <= STATE_IDLE;\n",
        "                STATE_RELEASE: begin\n"
        "                    bist_mem_enable <= {ADCS{1'b1}};\n"
        "                    state       <= STATE_IDLE;\n",
    ),
    # register_bridge.v:33, request_pulse never reset
    "bridge_request_unreset": (
        "rtl/register_bridge.v",
        "  always @(posedge axi_clk or negedge axi_rst_n) begin\n"
        "    if (!axi_rst_n) begin\n"
        "      axi_toggle <= 1'b0;\n"
        "      pending <= 1'b0;\n"
        "      request_pulse <= 1'b0;\n"
        "    end else begin\n"
        "      axi_toggle <= ~axi_toggle;\n"
        "      request_pulse <= issue;\n",
        "  always @(posedge axi_clk) begin\n"
        "    request_pulse <= issue;\n"
        "  end\n"
        "\n"
        "  always @(posedge axi_clk or negedge axi_rst_n) begin\n"
        "    if (!axi_rst_n) begin\n"
        "      axi_toggle <= 1'b0;\n"
        "      pending <= 1'b0;\n"
        "    end else begin\n"
        "      axi_toggle <= ~axi_toggle;\n",
    ),
    # acq_partition.v:148, read_strobe never reset
    "partition_read_strobe_unreset": (
        "rtl/acq_partition.v",
        "    always @(posedge core_clk or negedge partition_rst_n) begin\n"
        "        if (!partition_rst_n) begin\n"
        "            samples        <= {14*LANES{1'b0}};\n"
        "            run            <= 1'b0;\n"
        "            resync_request <= 1'b0;\n"
        "            start          <= 1'b0;\n"
        "            read_strobe    <= 1'b0;\n"
        "            read_index     <= 9'd0;\n"
        "        end else begin\n"
        "            samples        <= lane_samples;\n"
        "            run            <= cap_run;\n"
        "            resync_request <= cap_resync;\n"
        "            start          <= cap_start;\n"
        "            read_strobe    <= rd_strobe;\n",
        "    always @(posedge core_clk) begin\n"
        "        read_strobe <= rd_strobe;\n"
        "    end\n"
        "\n"
        "    always @(posedge core_clk or negedge partition_rst_n) begin\n"
        "        if (!partition_rst_n) begin\n"
        "            samples        <= {14*LANES{1'b0}};\n"
        "            run            <= 1'b0;\n"
        "            resync_request <= 1'b0;\n"
        "            start          <= 1'b0;\n"
        "            read_index     <= 9'd0;\n"
        "        end else begin\n"
        "            samples        <= lane_samples;\n"
        "            run            <= cap_run;\n"
        "            resync_request <= cap_resync;\n"
        "            start          <= cap_start;\n",
    ),
    # Visible at the module's ports, where each miter must fail: a word completed one bit
    # early, memory enables held low for one cycle instead of two around a change of the
    # BIST enable, and a march whose wait for its last word lasts one cycle longer
    "gearbox_word_early": (
        "rtl/lane_gearbox.v",
        "wire        word_ready = (total >= 5'd12);",
        "wire        word_ready = (total >= 5'd11);",
    ),
    "sram_quiet_short": (
        "rtl/sram_256x48.v",
        "assign quiet = bist_change_next | bist_changed;",
        "assign quiet = bist_change_next;",
    ),
    "mbist_wait_longer": (
        "rtl/mbist_engine.v",
        "                        state <= STATE_WAIT;\n"
        "                        timer <= 2'd1;\n",
        "                        state <= STATE_WAIT;\n"
        "                        timer <= 2'd2;\n",
    ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", choices=sorted(MUTANTS))
    parser.add_argument("output")
    parser.add_argument("--root", default=".")
    parser.add_argument("--keep-name", action="store_true")
    args = parser.parse_args()

    source, old, new = MUTANTS[args.name]
    text = (Path(args.root) / source).read_text()
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutate: {args.name}: the edit matches {count} times in {source}, 1 expected")
    text = text.replace(old, new)

    # Module renamed
    module = Path(source).stem
    if not args.keep_name:
        text, renamed = re.subn(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.M)
        if renamed != 1:
            sys.exit(f"mutate: {args.name}: module {module} found {renamed} times in {source}")

    header = f"// Generated by formal/mutants/mutate.py from {source}: mutant {args.name}\n"
    Path(args.output).write_text(header + text)


if __name__ == "__main__":
    main()
