import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "reset_crossings"
CHECK = ROOT / "checks" / "reset_crossings.py"
SRAM = "RM_IHPSG13_1P_256x16_c2_bm_bist"


# The cases take the filter bank's synchronizers and SRAM with its pin flip-flops
LIBRARY = ["rtl/dsp/dsp_sync.sv", "rtl/dsp/dsp_reset_sync.sv", "rtl/dsp/dsp_sram.sv"]


def run(tmp_path, source, resets, *options, defines=(), macros=(SRAM,)):
    design = tmp_path / "design.json"
    design.write_text(json.dumps({"top": Path(source).stem, "files": LIBRARY + [str(CASE / source)],
                                  "defines": list(defines), "macros": list(macros)}))
    return subprocess.run([sys.executable, str(CHECK), str(design), *resets, *options],
                          capture_output=True, text=True, timeout=300)


def findings(result, mark=""):
    """(reset, destination, source) of every finding printed, or of every waived one."""
    pattern = rf"^\s+{mark}(\S+)\s+(\S+) \(\w+\) <- (\S+)"
    return set(re.findall(pattern, result.stdout, re.MULTILINE))


def waived(result):
    """The waived findings and the reasons printed."""
    return findings(result, r"waived\s+"), re.findall(r"^  waived, \S+ <- \S+: (.*)$", result.stdout, re.MULTILINE)


def expect(result, status, found=()):
    assert result.returncode == status, result.stdout + result.stderr
    assert findings(result) == set(found), result.stdout


def refused(result, message):
    assert result.returncode == 2, result.stdout + result.stderr
    assert message in result.stderr


def test_kept_register_from_cleared_register_fails(tmp_path):
    expect(run(tmp_path, "kept_from_cleared.sv", ["rst_a_n", "rst_b_n"]), 1,
           {("rst_a_n", "total", "count")})


def test_pointer_stepped_through_flush_gate_fails(tmp_path):
    expect(run(tmp_path, "fifo_pointer.sv", ["rst_ctl_n", "rst_link_n"]), 1,
           {("rst_ctl_n", "write_pointer", "u_ctl_reset.rst_out_n")})


def test_pointer_stepped_through_reset_pin_fails(tmp_path):
    expect(run(tmp_path, "fifo_pointer.sv", ["rst_ctl_n", "rst_link_n"], defines=["RESET_PIN"]), 1,
           {("rst_ctl_n", "write_pointer", "rst_ctl_n")})


def test_pointer_stepped_through_synchronized_flush_passes(tmp_path):
    expect(run(tmp_path, "fifo_pointer.sv", ["rst_ctl_n", "rst_link_n"], defines=["SYNCHRONIZED"]), 0)


def test_synchronizer_first_stage_passes(tmp_path):
    expect(run(tmp_path, "request_crossing.sv", ["rst_a_n", "rst_b_n"], defines=["SYNCHRONIZER"]), 0)


def test_first_stage_outside_a_synchronizer_fails(tmp_path):
    expect(run(tmp_path, "request_crossing.sv", ["rst_a_n", "rst_b_n"]), 1,
           {("rst_a_n", "stage", "request")})


def test_second_stage_from_cleared_first_stage_fails(tmp_path):
    expect(run(tmp_path, "request_crossing.sv", ["rst_a_n", "rst_b_n"], defines=["SPLIT_RESET"]), 1,
           {("rst_a_n", "u_request_sync.q", "u_request_sync.stage")})


def test_kept_sram_written_from_cleared_register_fails(tmp_path):
    expect(run(tmp_path, "sram_write.sv", ["rst_a_n", "rst_b_n"]), 1,
           {("rst_a_n", "u_store.addr_q", "address"), ("rst_a_n", "u_store.wdata_q", "held")})


def test_sram_write_flop_cleared_by_the_reset_passes(tmp_path):
    expect(run(tmp_path, "sram_write.sv", ["rst_a_n", "rst_b_n"], defines=["WRITE_CLEARED"]), 0)


def test_sram_write_flop_set_by_the_reset_fails(tmp_path):
    expect(run(tmp_path, "sram_write.sv", ["rst_a_n", "rst_b_n"], defines=["WRITE_SET"]), 1,
           {("rst_a_n", "u_store.addr_q", "address"), ("rst_a_n", "u_store.wdata_q", "held"),
            ("rst_a_n", "u_store.u_macro.A_WEN", "u_store.write_q")})


def test_sram_word_flops_on_another_clock_fail(tmp_path):
    expect(run(tmp_path, "sram_write.sv", ["rst_a_n", "rst_b_n"], defines=["WORD_CLOCK"]), 1,
           {("rst_a_n", "u_store.addr_q", "address"), ("rst_a_n", "u_store.wdata_q", "held")})


def test_sram_that_the_reset_loses_passes(tmp_path):
    expect(run(tmp_path, "sram_write.sv", ["rst_a_n", "rst_b_n"], "--discard", "rst_a_n=u_store.*"), 0)


def test_clock_pulled_low_by_the_assertion_passes(tmp_path):
    expect(run(tmp_path, "divided_clock.sv", ["rst_n"]), 0)


def test_clock_raised_by_the_assertion_fails(tmp_path):
    expect(run(tmp_path, "divided_clock.sv", ["rst_n"], defines=["CLEAR_LOW"]), 1, {("rst_n", "held", "half_n")})


def test_falling_edge_on_a_clock_pulled_low_fails(tmp_path):
    expect(run(tmp_path, "divided_clock.sv", ["rst_n"], defines=["FALLING_EDGE"]), 1, {("rst_n", "held", "half_n")})


def test_clock_through_an_xor_is_refused(tmp_path):
    refused(run(tmp_path, "divided_clock.sv", ["rst_n"], defines=["XOR_CLOCK"]),
            "the clock of held takes clk_half through a $xor cell")


def test_waived_finding_is_printed_with_reason(tmp_path):
    result = run(tmp_path, "kept_from_cleared.sv", ["rst_a_n", "rst_b_n"],
                 "--waive", "rst_a_n", "t*", "count", "The count is steady at the assertion.")
    expect(result, 0)
    assert waived(result) == ({("rst_a_n", "total", "count")}, ["The count is steady at the assertion."])


def test_waiver_leaves_findings_it_does_not_name(tmp_path):
    result = run(tmp_path, "sram_write.sv", ["rst_a_n", "rst_b_n"], "--waive", "rst_a_n", "*", "address", "Reason.")
    expect(result, 1, {("rst_a_n", "u_store.wdata_q", "held")})
    assert waived(result) == ({("rst_a_n", "u_store.addr_q", "address")}, ["Reason."])


def test_waiver_matching_no_finding_is_refused(tmp_path):
    refused(run(tmp_path, "kept_from_cleared.sv", ["rst_a_n", "rst_b_n"],
                "--waive", "rst_b_n", "total", "count", "Reason."),
            "--waive rst_b_n total count matches no finding")


def test_waiver_without_a_reason_is_refused(tmp_path):
    refused(run(tmp_path, "kept_from_cleared.sv", ["rst_a_n", "rst_b_n"], "--waive", "rst_a_n", "total", "count", " "),
            "expected a named reset, two patterns and a reason")


def test_discard_matching_nothing_is_refused(tmp_path):
    refused(run(tmp_path, "sram_write.sv", ["rst_a_n", "rst_b_n"], "--discard", "rst_a_n=u_other*"),
            "matches no register")


def test_reset_left_unnamed_is_refused(tmp_path):
    refused(run(tmp_path, "kept_from_cleared.sv", ["rst_a_n"]),
            "rst_b_n, which is not a named reset")


def test_macro_not_listed_is_refused(tmp_path):
    refused(run(tmp_path, "sram_write.sv", ["rst_a_n", "rst_b_n"], macros=()),
            "unknown module 'RM_IHPSG13_1P_256x16_c2_bm_bist'")


def test_yosys_failure_fails(tmp_path):
    broken = tmp_path / "kept_from_cleared.sv"
    broken.write_text((CASE / "kept_from_cleared.sv").read_text().replace("endmodule", ""))
    refused(run(tmp_path, broken, ["rst_a_n", "rst_b_n"]),
            "yosys failed")


def test_count_cleared_at_an_edge_on_the_same_clock_passes(tmp_path):
    expect(run(tmp_path, "edge_flush.sv", ["rst_a_n", "rst_b_n"]), 0)


def test_count_cleared_at_an_edge_of_another_clock_fails(tmp_path):
    expect(run(tmp_path, "edge_flush.sv", ["rst_a_n", "rst_b_n"], defines=["OTHER_CLOCK"]), 1,
           {("rst_a_n", "total", "count")})


def test_count_cleared_at_the_other_edge_fails(tmp_path):
    expect(run(tmp_path, "edge_flush.sv", ["rst_a_n", "rst_b_n"], defines=["FALLING_EDGE"]), 1,
           {("rst_a_n", "total", "count")})


def test_count_cleared_through_a_synchronizer_that_the_reset_clears_fails(tmp_path):
    expect(run(tmp_path, "edge_flush.sv", ["rst_a_n", "rst_b_n"], defines=["SYNC_CLEARED"]), 1,
           {("rst_a_n", "total", "count")})


def test_count_cleared_between_edges_fails(tmp_path):
    expect(run(tmp_path, "edge_flush.sv", ["rst_a_n", "rst_b_n"], defines=["ASYNC_FLUSH"]), 1,
           {("rst_a_n", "total", "count")})


def test_synchronizer_bits_carry_their_own_resets(tmp_path):
    expect(run(tmp_path, "edge_flush.sv", ["rst_a_n", "rst_b_n"], defines=["PAIR", "OTHER_CLOCK"]), 1,
           {("rst_a_n", "early", "u_flush_sync.q[0]")})


def test_clear_from_a_synchronizer_of_data_is_refused(tmp_path):
    refused(run(tmp_path, "edge_flush.sv", ["rst_a_n", "rst_b_n"], defines=["DATA_INPUT"]),
            "the asynchronous reset of count comes from register u_flush_sync.q, which is neither")


def test_clear_from_a_synchronizer_of_ored_resets_is_refused(tmp_path):
    refused(run(tmp_path, "edge_flush.sv", ["rst_a_n", "rst_b_n"], defines=["OR_RESETS"]),
            "the asynchronous reset of count comes from register u_flush_sync.q, which is neither")


def test_clear_from_a_single_flip_flop_is_refused(tmp_path):
    refused(run(tmp_path, "edge_flush.sv", ["rst_a_n", "rst_b_n"], defines=["ONE_FLOP"]),
            "the asynchronous reset of count comes from register u_flush_sync.q, which is neither")
