import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
RTL = ["ofs_default_script.sv", "ofs_spi_slave.sv", "ofs_host_regs.sv", "ofs_flow_buffer.sv", "ofs_records.sv", "ofs_imu.sv",
       "ofs_flash.sv", "ofs_host.sv"]

# Each mutant breaks one rule and must make its test group fail
# name, file, original text, broken text, test group
MUTANTS = [
    ("id-value", "ofs_host_regs.sv",
     "ID_VALUE      = 8'h5A", "ID_VALUE      = 8'h5B", "reset"),
    ("cv-byte-lane", "ofs_host_regs.sv",
     "6'h06: pend_cv[23:16]   <= wr_data;", "6'h06: pend_cv[15:8]    <= wr_data;", "commit"),
    ("geometry-not-refused", "ofs_host_regs.sv",
     "        if (!run) begin", "        if (1'b1) begin", "refused"),
    ("table-not-refused", "ofs_host_regs.sv",
     "      if (write_table && stop[tbl_cam]) begin", "      if (write_table) begin", "refused"),
    ("origin-not-checked", "ofs_host_regs.sv",
     "              if (wr_data[0] && origin_legal[k])", "              if (wr_data[0])", "refused"),
    ("copy-without-sof", "ofs_host_regs.sv",
     "        if (cam_sof[k] && commit) begin", "        if (commit) begin", "commit"),
    ("copy-without-commit", "ofs_host_regs.sv",
     "        if (cam_sof[k] && commit) begin", "        if (cam_sof[k]) begin", "commit"),
    ("shift-not-copied", "ofs_host_regs.sv",
     "            act_shift <= pend_shift;\n", "", "commit"),
    ("no-w1c", "ofs_host_regs.sv",
     "irq_status <= (irq_status & ~status_clear) | status_set;",
     "irq_status <= irq_status | status_set;", "irq"),
    ("irq-unmasked", "ofs_host_regs.sv",
     "irq        <= |(irq_status & irq_mask);", "irq        <= |irq_status;", "irq"),
    ("cs-keeps-bit-count", "ofs_spi_slave.sv",
     "      bit_count  <= '0;\n", "", "cut"),
    ("cs-keeps-framing", "ofs_spi_slave.sv",
     "      first_byte <= 1'b1;\n", "", "cut"),
    ("miso-always-driven", "ofs_spi_slave.sv",
     "assign spi_miso_oe = ~spi_cs_n;", "assign spi_miso_oe = 1'b1;", "cut"),
    ("no-prefetch", "ofs_spi_slave.sv",
     "              if (command == CMD_READ) begin\n                bus_read       <= 1'b1;",
     "              if (1'b0) begin\n                bus_read       <= 1'b1;", "speed"),
    ("no-read-latch", "ofs_flow_buffer.sv",
     "      if (!(read_locked || lock_now || publish || set_ready || latch_hold))", "      if (1'b1)", "slow-read"),
    ("reuse-latched-bank", "ofs_flow_buffer.sv",
     "if (2'(b) != bank_read && 2'(b) != bank_open", "if (2'(b) != bank_open", "slow-read"),
    ("absent-not-0x80", "ofs_flow_buffer.sv",
     "    else if (q2_flow)            bus_rdata <= 8'h80;", "    else if (q2_flow)            bus_rdata <= 8'h00;", "rejoin"),
    ("join-at-oldest", "ofs_flow_buffer.sv",
     "join_ahead   = ahead_before || !young;", "join_ahead   = 1'b0;", "together"),
    ("no-early-rule", "ofs_flow_buffer.sv",
     "early        = wr_post && wr_joined_ahead && !advance;", "early        = 1'b0;", "early"),
    ("leave-ignored", "ofs_flow_buffer.sv",
     "    joined_n = joined_n & ~wr_gone;\n", "", "rejoin"),
    ("results-after-leave-kept", "ofs_flow_buffer.sv",
     "assign gone = cam_leave | leave_wait | chain_reset;", "assign gone = cam_leave;", "in-flight"),
    ("close-needs-a-camera", "ofs_flow_buffer.sv",
     "close_set = behind == 6'd0 && (any_joined || !open_empty);", "close_set = behind == 6'd0 && any_joined;",
     "all-leave"),
    ("wave-kept-through-run-clear", "ofs_flow_buffer.sv",
     "      if (clearing)                              young <= 1'b0;\n      else if (wave)",
     "      if (wave)", "run-clear"),
    ("sensor-addr-reset", "ofs_host_regs.sv",
     "sens_addr          <= 7'h10;", "sens_addr          <= 7'h11;", "sensor"),
    ("sensor-readback-missing", "ofs_host_regs.sv",
     "      read_copy  <= camera_mask(addr_offset) != 8'h00;",
     "      read_copy  <= camera_mask(addr_offset) != 8'h00 && addr_offset < 6'h20;", "sensor"),
    ("nack-bit-missing", "ofs_host_regs.sv",
     "{2'd0, cam_nack[k], cam_refused[k]", "{3'd0, cam_refused[k]", "sensor"),
    ("script-entry-early", "ofs_host_regs.sv",
     "script_we <= wr_en && wr_script && wr_addr[1:0] == 2'd3;",
     "script_we <= wr_en && wr_script && wr_addr[1:0] == 2'd2;", "sensor"),
    ("script-upper-half-written", "ofs_host_regs.sv",
     "bus_addr[10:8] <= 3'd6 && !bus_addr[7];", "bus_addr[10:8] <= 3'd6;", "sensor"),
    ("close-waits-for-all", "ofs_flow_buffer.sv",
     "      any_joined  <= joined_n != 6'd0 && run;", "      any_joined  <= joined_n == 6'h3F && run;", "phases"),
    ("run-resets-low", "ofs_host_regs.sv",
     "      run             <= 1'b1;", "      run             <= 1'b0;", "reset"),
    ("empty-set-published", "ofs_flow_buffer.sv",
     "    publish    = advance && !open_empty;", "    publish    = advance;", "empty"),
    ("latch-only-in-window", "ofs_flow_buffer.sv",
     "    lock_now = bus_read && bus_read_first;",
     "    lock_now = bus_read && bus_read_first && bus_addr >= 16'h7FFC;", "latch"),
    ("read-return-early", "ofs_host.sv",
     "  assign bus_rvalid = read_pipe[3];", "  assign bus_rvalid = read_pipe[2];", "pipeline"),
    ("golden-not-refused", "ofs_flash.sv",
     "fl_addr[23:16] >= GOLDEN_SECTOR;", "fl_addr[23:16] > GOLDEN_SECTOR;", "flash"),
    ("busy-write-taken", "ofs_flash.sv",
     "    end else if (wr_reg && !busy) begin", "    end else if (wr_reg) begin", "flash"),
    ("miso-inverted", "ofs_flash.sv",
     "            rx_shift  <= {rx_shift[5:0], flash_miso};", "            rx_shift  <= {rx_shift[5:0], ~flash_miso};", "flash"),
    ("poll-gap-short", "ofs_flash.sv",
     "                  gap_count <= 8'(POLL_GAP);", "                  gap_count <= 8'(CS_GAP);", "flash"),
    ("no-final-poll", "ofs_flash.sv",
     "              if (writes_flash) step <= P_POLL;", "              if (1'b0) step <= P_POLL;", "flash"),
    # Release 2.1
    ("imu-timeout-equal", "ofs_imu.sv",
     "timeout_reached <= count_now >= timeout_us;", "timeout_reached <= count_now == timeout_us;", "imu-timeout"),
    ("imu-retry-equal", "ofs_imu.sv",
     "retry_reached   <= count_now >= retry_us;", "retry_reached   <= count_now == retry_us;", "imu-timeout"),
    ("timer-period-99", "ofs_host.sv",
     "localparam logic [6:0] PHASE_99 = 7'h5D;", "localparam logic [6:0] PHASE_99 = 7'h3A;", "timer"),
    ("cs-capture-at-rise", "ofs_host.sv",
     "assign cs_fall = idle_q && !bus_idle && !rst;", "assign cs_fall = !idle_q && bus_idle && !rst;", "cs-time"),
    ("latch-follows-at-close", "ofs_flow_buffer.sv",
     "if (!(read_locked || lock_now || publish || set_ready || latch_hold))", "if (!(read_locked || lock_now))", "phases"),
    ("record-words-swapped", "ofs_records.sv",
     "rec_addr   <= issue ? {2'b10, cur_bank, cur_cam, word} : 9'd0;",
     "rec_addr   <= issue ? {2'b10, cur_bank, cur_cam, ~word} : 9'd0;", "phases"),
    ("flags-swapped", "ofs_records.sv",
     "{rec_data[32], cur_derot}", "{cur_derot, rec_data[32]}", "phases"),
    ("no-refill", "ofs_records.sv",
     "  assign grant_fill = fill && !rec_due;", "  assign grant_fill = 1'b0;", "proc-reset"),
    ("time-capture-shared", "ofs_records.sv",
     "    if (set_ready) set_held <= time_us;\n    if (cs_fall)   cs_held  <= time_us;",
     "    if (set_ready || cs_fall) set_held <= time_us;\n    if (set_ready || cs_fall) cs_held  <= time_us;",
     "time-race"),
    ("low-byte-writes", "ofs_host_regs.sv",
     "write_high     = write_new && (wr_offset == 6'h1D",
     "write_high     = write_new && (wr_offset == 6'h30 || wr_offset == 6'h1D", "regs21"),
    ("soft-wait-7601", "ofs_host_regs.sv",
     "soft_ok <= {bus_wdata, low_held} <= 16'd7600;", "soft_ok <= {bus_wdata, low_held} <= 16'd7601;", "regs21"),
    ("exposure-max-ignored", "ofs_host_regs.sv",
     "if (new_value <= seq_entry[31:16]) begin", "if (1'b1) begin", "requests"),
    ("request-before-entry", "ofs_host_regs.sv",
     "Q_STORE: if (seq_pipe == 3'd0) seq_state <= Q_REQUEST;", "Q_STORE: seq_state <= Q_REQUEST;", "requests"),
    ("access-busy-ignored", "ofs_host_regs.sv",
     "start_access   = write_access && cam_ok && !cam_acc_busy", "start_access   = write_access && cam_ok", "requests"),
    ("fresh-same-cycle-counted", "ofs_host_regs.sv",
     "else     exp_fresh[k] <= cam_sof[k] && fresh_left[k] != 3'd0 && !xfer_end[k];",
     "else     exp_fresh[k] <= cam_sof[k] && fresh_left[k] != 3'd0;", "fresh"),
]


def build(name, path, old, new, build_dir):
    work = build_dir / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    for f in RTL:
        text = (ROOT / "rtl" / "host" / f).read_text()
        if f == path and old:
            if text.count(old) != 1:
                print(f"{name}: original text not found once in {f}")
                return None
            text = text.replace(old, new)
        (work / f).write_text(text)
    # The same order as the Makefile, so the script package is read before its imports
    sources = ([str(ROOT / "rtl" / "prim" / "ofs_sync.sv")] + [str(work / f) for f in RTL] +
               [str(ROOT / "rtl" / "prim" / f) for f in ("ofs_out_reg.sv", "ofs_in_reg.sv")] +
               [str(ROOT / "tb" / "unit" / "imu" / "tb_imu_slave.sv"), str(HERE / "tb_ofs_host.sv")])
    build_cmd = ["verilator", "--binary", "--timing", "-j", "2", f"-I{ROOT}", "-Wno-fatal", "-Wno-lint",
                 "-Wno-style", "-Wno-ZERODLY", "--top-module", "tb_ofs_host",
                 "-Mdir", str(work / "obj"), "-o", "tb"] + sources
    if subprocess.run(build_cmd, capture_output=True).returncode != 0:
        print(f"{name}: build failed")
        return None
    return work / "obj" / "tb"


def run_group(binary, group):
    result = subprocess.run([str(binary), f"+only={group}"], capture_output=True, text=True,
                            timeout=900)
    lines = result.stdout.splitlines()
    passed = result.returncode == 0 and any(l.startswith("SUMMARY") and "0 failures: PASS" in l
                                            for l in lines)
    first_fail = next((l for l in lines if l.startswith("FAIL")), "")
    return passed, first_fail


def main():
    build_dir = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build" / "host" / "mutants")
    only = sys.argv[2:]
    problems = 0

    # Every group must pass alone on the unbroken RTL, or a mutant proves nothing
    baseline = build("baseline", "", "", "", build_dir)
    groups = sorted({m[4] for m in MUTANTS})
    for group in groups:
        passed, first_fail = run_group(baseline, group) if baseline else (False, "")
        print(f"baseline {group:14s} {'passes' if passed else 'FAILS ' + first_fail}")
        if not passed:
            problems += 1

    for name, path, old, new, group in MUTANTS:
        if only and name not in only:
            continue
        binary = build(name, path, old, new, build_dir)
        passed, first_fail = run_group(binary, group) if binary else (True, "")
        print(f"{name:22s} [{group}] {'MISSED' if passed else 'caught'}: {first_fail}")
        if passed:
            problems += 1
    print(f"MUTANTS: {problems} problems")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
