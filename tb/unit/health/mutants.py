import os
import pathlib
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
RTL = [("prim", "ofs_sync.sv"), ("prim", "ofs_io_reg.sv"), ("health", "ofs_i2c_master.sv"), ("health", "ofs_health.sv")]
TB = ["tb_i2c_slave.sv", "tb_health.sv"]

# Each mutant breaks one rule and must make the testbench fail: name, file, original text, broken text
MUTANTS = [
    ("period-short", "ofs_i2c_master.sv",
     "PERIOD_CYCLES   = 250", "PERIOD_CYCLES   = 240"),
    ("low-short", "ofs_i2c_master.sv",
     "LOW_CYCLES      = 132", "LOW_CYCLES      = 125"),
    ("start-hold-short", "ofs_i2c_master.sv",
     "START_HOLD: if (at_start) begin", "START_HOLD: if (count == step_code(50)) begin"),
    ("stop-setup-short", "ofs_i2c_master.sv",
     "STOP_SETUP: if (at_start) begin", "STOP_SETUP: if (count == step_code(50)) begin"),
    ("bus-free-short", "ofs_i2c_master.sv",
     "FREE_CYCLES     = 132", "FREE_CYCLES     = 110"),
    ("data-at-fall", "ofs_i2c_master.sv",
     "DATA_CYCLES     = 30", "DATA_CYCLES     = 0"),
    ("data-before-rise", "ofs_i2c_master.sv",
     "DATA_CYCLES     = 30", "DATA_CYCLES     = 128"),
    ("sequence-too-slow", "ofs_i2c_master.sv",
     "FREE_CYCLES     = 132", "FREE_CYCLES     = 250"),
    ("no-clock-stretch", "ofs_i2c_master.sv",
     "          if (scl_seen) begin\n            count <= '0;", "          if (1'b1) begin\n            count <= '0;"),
    ("nack-ignored", "ofs_i2c_master.sv",
     "            end else if (sda_seen) begin", "            end else if (1'b0) begin"),
    ("nack-no-abort", "ofs_i2c_master.sv",
     "              nack     <= 1'b1;\n              stopping <= 1'b1;", "              nack     <= 1'b1;"),
    ("no-soft-reset", "ofs_health.sv",
     "            if (first_write || script_done) begin", "            if (script_done) begin"),
    ("last-entry-skipped", "ofs_health.sv",
     "script_done <= index > script_len[6*k +: 6] || index > 6'd32;",
     "script_done <= index >= script_len[6*k +: 6] || index > 6'd32;"),
    ("reset-width-ignored", "ofs_health.sv",
     "pulse_over  <= step_us == SW'(width);", "pulse_over  <= step_us == SW'(3);"),
    ("retry-late", "ofs_health.sv",
     "RETRY_US  = 5000", "RETRY_US  = 5100"),
    ("fault-after-release-ignored", "ofs_health.sv",
     "end else if (fault_q[k] || !pclk_alive_q[k] || give_up) begin", "end else if (give_up) begin"),
    ("no-frame-watchdog", "ofs_health.sv",
     "assign give_up = (state == RELEASED)", "assign give_up = 1'b0 && (state == RELEASED)"),
    ("released-before-restart", "ofs_health.sv",
     "assign chain_hold[k]         = state != HEALTHY && state != RELEASED;",
     "assign chain_hold[k]         = state != HEALTHY && state != RELEASED && !(state == WRITE && last_write);"),
    ("back-at-frame-start", "ofs_health.sv",
     "end else if (frame_good_q[k]) begin", "end else if (frame_start_q[k] || frame_good_q[k]) begin"),
    ("reset-wait-skipped", "ofs_health.sv",
     "SETTLE: if (first_write ? settle_over : soft_over) state", "SETTLE: if (first_write ? 1'b1 : soft_over) state"),
    ("reset-wait-is-width", "ofs_health.sv",
     "SETTLE: if (first_write ? settle_over : soft_over) state", "SETTLE: if (first_write ? pulse_over : soft_over) state"),
    ("no-power-up-start", "ofs_health.sv",
     "      if (rst) begin\n        state      <= PULSE;", "      if (rst) begin\n        state      <= HEALTHY;"),
    ("restart-ignored-in-attempt", "ofs_health.sv",
     "assign begin_attempt = restart[k] ||",
     "assign begin_attempt = (restart[k] && (state == HEALTHY || state == RELEASED || state == FAILED)) ||"),
    ("restart-keeps-pulse-time", "ofs_health.sv",
     "assign step_clear = begin_attempt ||", "assign step_clear = (begin_attempt && state != PULSE) ||"),
    ("cut-inside-byte", "ofs_i2c_master.sv",
     "      if (abort && state != IDLE) cut <= 1'b1;",
     "      if (abort && state != IDLE) begin\n        cut <= 1'b1;\n        stopping <= 1'b1;\n      end"),
    ("cut-ignored", "ofs_i2c_master.sv",
     "end else if (byte_count == 3'd4 || ((cut || abort) && !second)) begin", "end else if (byte_count == 3'd4) begin"),
    ("no-wait-for-cut-transfer", "ofs_health.sv",
     "ISSUE: if (!i2c_busy) begin", "ISSUE: if (1'b1) begin"),
    ("reset-pulse-late", "ofs_health.sv",
     "else     sensor_reset_n[k] <= state != PULSE;", "else     sensor_reset_n[k] <= state != SETTLE;"),
    ("no-leave-after-release", "ofs_health.sv",
     "            end else if (fault_q[k] || !pclk_alive_q[k] || give_up) begin\n              cam_leave[k] <= 1'b1;",
     "            end else if (fault_q[k] || !pclk_alive_q[k] || give_up) begin"),
    ("shared-fault", "ofs_health.sv",
     "(state == HEALTHY && fault_q[k])", "(state == HEALTHY && |fault_q)"),

    # Release 2.1: reads, run-time requests and SOFT_WAIT
    ("read-no-ack-after-high-byte", "ofs_i2c_master.sv",
     "sda_low <= receiving && !byte_count[0] && !(cut || abort);", "sda_low <= 1'b0;"),
    ("read-ack-after-low-byte", "ofs_i2c_master.sv",
     "sda_low <= receiving && !byte_count[0] && !(cut || abort);", "sda_low <= receiving && !(cut || abort);"),
    ("read-no-repeated-start", "ofs_i2c_master.sv",
     "end else if (reading && byte_count == 3'd2) begin", "end else if (1'b0) begin"),
    ("read-drives-data", "ofs_i2c_master.sv",
     "sda_low <= ~shifter[39] && !receiving;", "sda_low <= ~shifter[39];"),
    ("read-cut-after-address", "ofs_i2c_master.sv",
     "((cut || abort) && !second)", "(cut || abort)"),
    ("rewrite-skipped", "ofs_health.sv",
     "else if (cam_back[k] && exp_set)", "else if (1'b0 && cam_back[k] && exp_set)"),
    ("gain-before-exposure", "ofs_health.sv",
     "job       <= exp_pending ? 2'd0 : gain_pending ? 2'd1 : 2'd2;",
     "job       <= gain_pending ? 2'd1 : exp_pending ? 2'd0 : 2'd2;"),
    ("soft-wait-ignored", "ofs_health.sv",
     "SETTLE: if (first_write ? settle_over : soft_over) state", "SETTLE: if (first_write ? settle_over : 1'b1) state"),
    ("soft-wait-not-taken-at-start", "ofs_health.sv",
     "soft_over   <= step_us == SW'(soft_us);", "soft_over   <= step_us == SW'(soft_wait[16*k +: 16]);"),
    ("transfer-while-recovering", "ofs_health.sv",
     "assign keep       = state == HEALTHY &&", "assign keep       = (state == HEALTHY || state == RELEASED) &&"),
    ("abort-not-flagged", "ofs_health.sv",
     "acc_aborted[k] <= !keep;", "acc_aborted[k] <= 1'b0;"),
    ("busy-kept-through-cut", "ofs_health.sv",
     "else if (i2c_done || (!keep && !(job[1] && i2c_busy))) job_run <= 1'b0;", "else if (i2c_done) job_run <= 1'b0;"),
    ("busy-late", "ofs_health.sv",
     "assign exp_busy[k]  = exp_pending ||", "assign exp_busy[k]  = job_fetch ||"),
    ("transfer-nack-not-flagged", "ofs_health.sv",
     "xfer_nack[k] <= i2c_failed;", "xfer_nack[k] <= 1'b0;"),
    ("operands-from-script", "ofs_health.sv",
     "if (extra[slot_cam]) script_addr", "if (1'b0) script_addr"),
]


def build(name, path, old, new, build_dir):
    work = build_dir / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    sources = [str(HERE / f) for f in TB]
    for folder, f in RTL:
        text = (ROOT / "rtl" / folder / f).read_text()
        if f == path and old:
            if text.count(old) != 1:
                print(f"{name}: original text not found once in {f}")
                return None
            text = text.replace(old, new)
        (work / f).write_text(text)
        sources.append(str(work / f))
    command = ["verilator", "--binary", "--timing", "-j", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-ZERODLY", "-Wno-INITIALDLY", "--top-module", "tb_health", "-Mdir", str(work / "obj"),
               "-o", "tb"] + sources
    if subprocess.run(command, capture_output=True).returncode != 0:
        print(f"{name}: build failed")
        return None
    return work / "obj" / "tb"


def run(binary):
    result = subprocess.run([str(binary)], capture_output=True, text=True, timeout=600)
    lines = result.stdout.splitlines()
    passed = any(l.startswith("SUMMARY") and " 0 failures: PASS" in l for l in lines)
    first_fail = next((l.strip() for l in lines if " FAIL " in l or "timeout" in l), "")
    return passed, first_fail


def trial(mutant, build_dir):
    name, path, old, new = mutant
    binary = build(name, path, old, new, build_dir)
    return run(binary) if binary else (True, "")


def main():
    build_dir = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build" / "health" / "mutants")
    only = sys.argv[2:]
    jobs = int(os.environ.get("MUTANT_JOBS", "2"))
    problems = 0

    baseline = build("baseline", "", "", "", build_dir)
    passed, first_fail = run(baseline) if baseline else (False, "")
    print(f"baseline                      {'passes' if passed else 'FAILS ' + first_fail}", flush=True)
    if not passed:
        problems += 1

    chosen = [m for m in MUTANTS if not only or m[0] in only]
    with ThreadPoolExecutor(jobs) as pool:
        results = pool.map(lambda m: trial(m, build_dir), chosen)
        for (name, _, _, _), (passed, first_fail) in zip(chosen, results):
            print(f"{name:29s} {'MISSED' if passed else 'caught'}: {first_fail}", flush=True)
            if passed:
                problems += 1
    print(f"MUTANTS: {len(chosen)} run, {problems} problems")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
