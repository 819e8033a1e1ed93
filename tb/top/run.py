import argparse
import concurrent.futures
import copy
import fcntl
import glob
import json
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import post_check  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "tbtop")
CASES = os.path.join(ROOT, "tests", "cases")
BINARY = os.path.join(BUILD, "obj", "Vtb_top")
SOURCES = ["tb/common/tb_flash_model.sv", "tb/common/tb_imu_model.sv", "tb/top/tb_camera.sv", "tb/top/tb_sdram.sv", "tb/top/tb_spi_host.sv",
           "tb/top/tb_top.sv"]

FAULT_KINDS = {"drop_line": 1, "extra_line": 2, "hidden_fv": 3, "lv_outside": 4, "clock_stop": 5, "late_lines": 6,
               "long_line": 7}
EVENT_KINDS = ("mem_reset", "proc_reset", "proc_reset_odd", "commit", "split_write", "hold_read", "cs_pulse",
               "below_window", "flash_update", "flash_golden", "upgrade", "imu_retry", "imu_expect", "proc_reset_imu",
               "conf_held", "imu_off", "gyro_read", "restart_all", "origin_commit", "run_change", "clocks_stop")
IMU_FAULTS = {"id_wrong": 1, "no_response": 2, "stop": 3, "miso_low": 4, "miso_high": 5}
AXES = {"x": 0, "y": 1, "z": 2}

# Upgrade settings: register address and bytes
UPGRADE_REGISTERS = {"derot_en": (0x60, 1), "t1": (0x61, 1), "t2": (0x62, 1), "t3": (0x63, 1), "focal": (0x64, 2),
                     "focal_recip": (0x66, 3), "cx2": (0x6A, 2), "cy2": (0x6C, 2), "shutter": (0x6E, 2)}
IMU_REGISTERS = {"ctrl": (0x40, 1), "id_reg": (0x42, 1), "id_value": (0x43, 1), "data_reg": (0x44, 1),
                 "check_mask": (0x45, 1), "check_value": (0x46, 1), "script_len": (0x47, 1), "tick": (0x48, 2),
                 "timeout_us": (0x4A, 2), "retry_us": (0x4C, 2)}
SETTING_KEYS = ("black", "cv", "ch", "shift")

# Release 2.1: camera registers by name (offset, bytes), and the events with three more fields
CAMERA_REGISTERS = {"clip": (0x1C, 2), "exp_frames": (0x1E, 1), "soft_wait": (0x2E, 2), "exposure_reg": (0x30, 2),
                    "gain_reg": (0x32, 2), "exposure_max": (0x34, 2)}
ACCESS_EXPECT = {"done": 0, "nack": 1, "refused": 2}


# BUILD

def rtl_files():
    listing = os.path.join(ROOT, "rtl", "files.f")
    if not os.path.exists(listing):
        raise SystemExit("tb/top/run.py: rtl/files.f is missing")
    with open(listing) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


# Module and file names agree, so a unit not yet in rtl/files.f is still found.
def search_paths():
    folders = sorted({os.path.dirname(path) for path in glob.glob(os.path.join(ROOT, "rtl", "*", "*.sv"))})
    return [option for folder in folders for option in ("-y", os.path.relpath(folder, ROOT))]


def build(force=False):
    if not os.path.exists(os.path.join(ROOT, "rtl", "top", "ofs_top.sv")):
        raise SystemExit("tb/top/run.py: rtl/top/ofs_top.sv is missing, nothing to test")
    os.makedirs(BUILD, exist_ok=True)
    # Two runners started together would otherwise write the same object folder.
    with open(os.path.join(BUILD, "build.lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        build_locked(force)


def build_locked(force):
    sources = rtl_files() + SOURCES
    newest = max(os.path.getmtime(path) for path in
                 [os.path.join(ROOT, s) for s in sources + ["rtl/files.f"]] + glob.glob(os.path.join(ROOT, "rtl", "*", "*.sv")))
    if not force and os.path.exists(BINARY) and os.path.getmtime(BINARY) > newest:
        return
    if not verilate(os.path.join(BUILD, "obj"), 2, os.path.join(BUILD, "build.log")):
        raise SystemExit("tb/top/run.py: Verilator build failed")


# The testbench's initial processes end up in one C++ function of several megabytes, which gcc
# takes three minutes to compile at -Os and well under one at -O0. That code runs only between
# SPI bits and script steps, so its file is built without optimization and the rest at OPT_FAST.
LARGE_SOURCE_BYTES = 3_000_000


def verilate(folder, jobs, log, options=()):
    """Verilates the top-level testbench into folder and builds Vtb_top there; False on failure."""
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "-O2", "-j", str(jobs), "--x-assign", "unique",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "--timescale", "1ns/1ps", "--top-module", "tb_top", "--Mdir", folder,
               "-o", "Vtb_top", *options] + search_paths() + rtl_files() + SOURCES
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode == 0:
            rules = []
            for path in sorted(glob.glob(os.path.join(folder, "Vtb_top___024root__*.cpp"))):
                if path.endswith("__Slow.cpp") or os.path.getsize(path) < LARGE_SOURCE_BYTES:
                    continue
                with open(path) as source:
                    if "VlCoroutine Vtb_top___024root___eval_initial__" not in source.read():
                        continue
                target = os.path.basename(path)[:-4] + ".o"
                rules += [f"{target}: OPT_FAST = -O0", f"{target}: VK_PCH_I_FAST = -include Vtb_top__pch.h"]
            with open(os.path.join(folder, "testbench_opt.mk"), "w") as rule_file:
                rule_file.write("\n".join(rules) + "\n")
            handle.write("unoptimized: " + (" ".join(rule.split(":")[0] for rule in rules[::2]) or "none") + "\n")
            handle.flush()
            result = subprocess.run(["make", "-C", folder, "-f", "Vtb_top.mk", "-f", "testbench_opt.mk", "-j", str(jobs)],
                                    cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            sys.stdout.write(handle.read()[-6000:])
        return False
    return True


# SCENARIO TO MODEL CASE AND SCRIPT

def model_case(case, after_camera=None):
    """The scenario file is a model case with testbench keys added; the model ignores those."""
    model = copy.deepcopy(case)
    if after_camera is not None:
        entry = model["cameras"][after_camera]
        entry.update({key: value for key, value in case["after"]["settings"].items() if key in SETTING_KEYS})
    return model


def run_model(case, folder, after_camera=None):
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "model_case.json")
    with open(path, "w") as handle:
        json.dump(model_case(case, after_camera), handle, indent=1)
    result = subprocess.run([sys.executable, "-m", "model.run", "--case", path, "--out", folder, "--quiet"],
                            cwd=ROOT)
    if result.returncode != 0:
        raise SystemExit(f"tb/top/run.py: model run failed for {folder}")


def camera_settings(entry, key, default):
    value = entry.get(key, default)
    return list(value) if isinstance(value, (list, tuple)) else value


def script_lines(case):
    geometry = case.get("geometry", {})
    grid = case.get("grid", {})
    width = geometry.get("act_w", 1024)
    height = geometry.get("act_h", 768)
    line_total = geometry.get("line_total", 1268)
    frame_lines = geometry.get("frame_lines", 784)
    period = line_total * frame_lines
    bench = case.get("tb", {})
    black_default = case.get("scene", {}).get("black", 48)
    lines = [
        f"geometry {width} {height} {line_total} {frame_lines}",
        f"grid {grid.get('cols', 15)} {grid.get('rows', 11)}",
        f"det {case.get('det_mant', 1)} {case.get('det_exp', 32)}",
        f"frames {case['frames']}",
        f"expect_sets {bench.get('expect_sets', 1)}",
        f"timeout_us {int(bench.get('timeout_us', 50000))}",
        f"check_f8 {int(bench.get('check_f8', 1))}",
    ]
    if bench.get("spi_checks"):
        lines.append("spi_checks")
    if bench.get("spi_stress"):
        lines.append("spi_stress")
    if bench.get("short_blanking"):
        lines.append("short_blanking")
    if bench.get("delay_late"):
        lines.append("delay_late")
    if bench.get("powerup"):
        lines.append(f"powerup {int(bench['powerup'])}")
    if "fault_code" in bench:
        lines.append(f"fault_code {int(bench['fault_code'])}")
    if "load_window" in bench:
        lines.append(f"load_window {bench['load_window'][0]} {bench['load_window'][1]}")
    if "recovery_budget_us" in bench:
        lines.append(f"recovery_budget_us {int(bench['recovery_budget_us'])}")
    if "run_frames" in bench:
        lines.append(f"run_frames {int(bench['run_frames'])}")
    if "set_rules" in bench:
        rules = bench["set_rules"]
        lines.append(f"rules {int(rules.get('spread_us', 0))} {int(rules.get('mask', 0))}")

    for index, entry in enumerate(case["cameras"]):
        if not entry.get("enabled", True):
            continue
        if entry.get("gains", "calibrated") != "unity" or entry.get("defects"):
            lines.append(f"tables {index}")
        phase = float(entry.get("phase", 0.1 * index))
        offset = int(round((1.0 - phase) * period)) % period
        cv = camera_settings(entry, "cv", [1, 4, 6, 4, 1])
        ch = camera_settings(entry, "ch", [1, 4, 6, 4, 1])
        origin = entry.get("origin", [32, 32])
        drift = entry.get("drift", {})
        lines.append(" ".join(str(v) for v in [
            "camera", index, entry.get("black", black_default), entry.get("shift", 10), *cv, *ch,
            origin[0], origin[1], offset,
            int(round(1000 * drift.get("phase_ns", 2.0 + 0.9 * index))),
            int(round(1000 * drift.get("ns_per_line", 0.0))),
            int(round(1000 * drift.get("limit_ns", 0.0)))]))

    for sensor in bench.get("sensors", []):
        soft = sensor.get("soft_reset", [0x301A, 0x0001])
        restart = sensor.get("restart", [0x301A, 0x0002])
        if not 0 <= sensor.get("script_len", 0) <= 32:
            raise SystemExit("tb/top/run.py: a sensor script has 32 writes at most")
        lines.append(" ".join(str(v) for v in [
            "sensor", sensor["cam"], sensor.get("address", 0x10), sensor.get("script_len", 0),
            sensor.get("reset_us", 10), soft[0], soft[1], restart[0], restart[1], sensor.get("wait_us", -1)]))

    for fault in bench.get("faults", []):
        lines.append(f"fault {fault['cam']} {FAULT_KINDS[fault['kind']]} {fault['frame']} {fault['line']} "
                     f"{int(fault.get('duration_us', 0))}")

    after = case.get("after")
    if after:
        entry = dict(case["cameras"][after["cam"]])
        entry.update(after["settings"])
        cv = camera_settings(entry, "cv", [1, 4, 6, 4, 1])
        ch = camera_settings(entry, "ch", [1, 4, 6, 4, 1])
        lines.append(" ".join(str(v) for v in [
            "after", after["cam"], entry.get("black", black_default), entry.get("shift", 10), *cv, *ch]))

    lines += release21_lines(case)
    lines += imu_lines(case)
    # Events run one after the other, so the upgrade changes go in by their trigger.
    events = bench.get("events", [])
    if case.get("upgrade_changes"):
        events = sorted(events + upgrade_events(case), key=lambda event: (event["frame"], event["line"]))
    for event in events:
        if event["kind"] in RELEASE21_EVENTS:
            lines.append(release21_event(event))
            continue
        if event["kind"] == "imu_fault":
            lines.append(f"imu_fault {event['cam']} {event['frame']} {event['line']} {IMU_FAULTS[event['fault']]} "
                         f"{int(event.get('duration_us', -1))}")
            continue
        if event["kind"] not in EVENT_KINDS:
            raise SystemExit(f"tb/top/run.py: unknown event {event['kind']}")
        value = int(event.get("value", 0))
        if event["kind"] == "run_change":
            value = 16 * event["grid"][0] + event["grid"][1]
        lines.append(f"{event['kind']} {event['cam']} {event['frame']} {event['line']} {value}")
    return lines


# RELEASE 2.1 SETTINGS AND EVENTS

def release21_lines(case):
    bench = case.get("tb", {})
    lines = []
    if bench.get("records"):
        lines.append("records")
    if bench.get("reset_values"):
        lines.append("reset_values")
    for setting in bench.get("camera_registers", []):
        offset, size = CAMERA_REGISTERS[setting["name"]]
        lines.append(f"camreg {setting['cam']} {offset} {size} {int(setting['value'])}")
    models = {model["cam"]: model for model in bench.get("sensor_models", [])}
    for index, entry in enumerate(case["cameras"]):
        if not entry.get("enabled", True):
            continue
        exposure = entry.get("exposure", {})
        model = models.get(index, {})
        if exposure.get("gain_ref", 16) != 16 or exposure.get("pedestal", 48) != 48:
            raise SystemExit("tb/top/run.py: the camera model takes gain 16 and pedestal 48 as its reference")
        lines.append(f"sensor_model {index} {int(exposure.get('ref', 400))} {int(model.get('nack_reg', -1))} "
                     f"{int(model.get('nack_after_reset_us', 0))} {int(model.get('nack_after_soft_us', 0))}")
        if exposure.get("steps") or entry.get("regions"):
            lines.append(f"sensor_image {index}")
        for frame, value, gain in exposure.get("steps", []):
            lines.append(f"exposure_step {index} {frame} {value} {gain}")
        for region in entry.get("regions", []):
            lines.append("region " + " ".join(str(int(v)) for v in [index] + list(region)))
    return lines


def release21_event(event):
    kind = event["kind"]
    value, a, b, c = int(event.get("value", 0)), 0, 0, 0
    if kind in ("exposure", "gain"):
        a = int(event.get("refused", False))
    elif kind == "cam_write":
        a, b = CAMERA_REGISTERS[event["register"]]
        c = int(event.get("refused", False))
    elif kind in ("access_write", "access_read"):
        a, b = int(event["register"]), ACCESS_EXPECT[event.get("expect", "done")]
    elif kind == "access_loss":
        value, a, b = int(event["duration_us"]), int(event["register"]), int(event["byte"])
    elif kind == "proc_reset_access":
        a = int(event["register"])
    elif kind in ("imu_timeout_now", "imu_retry_now"):
        a = int(event["restore"])
    return f"{kind} {event['cam']} {event['frame']} {event['line']} {value} {a} {b} {c}"


RELEASE21_EVENTS = ("exposure", "gain", "cam_write", "access_write", "access_read", "access_loss", "proc_reset_access",
                    "imu_timeout_now", "imu_retry_now", "cs_carry", "records_held", "records_race")


# FLASH UPDATE INPUT
# A short stand-in for a packed bitstream: a comment header, the preamble and a pseudo-random
# body, cut by scripts/flash_update.py to the first pages of its first sectors.
def flash_files(case, folder):
    settings = case.get("tb", {}).get("flash")
    if not settings:
        return
    image = bytearray(b"\xff\x00LSCC short update image\x00\xff\xff\xff\xff\xbd\xb3")
    state = 0x2545F491
    while len(image) < settings.get("sectors", 2) * 65536:
        state = (state * 1103515245 + 12345) & 0x7FFFFFFF
        image.append((state >> 16) & 0xFF)
    bitstream = os.path.join(folder, "flash_image.bit")
    with open(bitstream, "wb") as handle:
        handle.write(image)
    command = [sys.executable, os.path.join(ROOT, "scripts", "flash_update.py"), bitstream,
               "-o", os.path.join(folder, "flash_update.txt"), "--contents", os.path.join(folder, "flash_contents.hex"),
               "--pages", str(settings.get("pages", 2)), "--sectors", str(settings.get("sectors", 2)),
               "--jedec-id", "EF4018"]
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.DEVNULL)
    if result.returncode != 0:
        raise SystemExit("tb/top/run.py: scripts/flash_update.py failed")


# UPGRADE SETTINGS AND IMU

def upgrade_writes(settings):
    """Register writes (address, bytes, value) of an upgrade settings object of a scenario."""
    settings = dict(settings)
    lens = settings.pop("lens", None)
    if lens:
        frame_lines = lens.get("frame_lines", 784)
        settings.setdefault("focal", int(round(lens["focal"])))
        settings.setdefault("cx2", int(round(2 * lens["cx"])))
        settings.setdefault("cy2", int(round(2 * lens["cy"])))
        settings.setdefault("shutter", int(round(2 ** 21 / frame_lines)) if lens.get("rolling", True) else 0)
    if "focal" in settings:
        settings.setdefault("focal_recip", int(round(2 ** 23 / settings["focal"])))
    writes = []
    for key, value in settings.items():
        if key in UPGRADE_REGISTERS:
            address, size = UPGRADE_REGISTERS[key]
            writes.append((address, size, int(value)))
        elif key == "bias":
            writes += [(0x70 + 2 * i, 2, int(v) & 0xFFFF) for i, v in enumerate(value)]
        elif key == "mount":
            writes += [(0x80 + 2 * k, 2, int(v)) for k, v in enumerate(value) if v is not None]
        else:
            raise SystemExit(f"tb/top/run.py: unknown upgrade setting {key}")
    return writes


def imu_lines(case):
    imu = case.get("imu")
    upgrade = case.get("upgrade")
    lines = []
    if case.get("tb", {}).get("derot"):
        lines.append("derot")
    if "irq_mask" in case.get("tb", {}):
        lines.append(f"irq_mask {int(case['tb']['irq_mask'])}")
    if imu:
        lines.append(" ".join(str(v) for v in [
            "imu_model", int(imu.get("odr_error_ppm", 0)), int(imu.get("startup_us", 30000)),
            int(imu.get("soft_reset_us", 1000)), int(imu.get("id", 0x47))]))
        for axis, points in imu.get("rates", {}).items():
            for point in points:
                time_us, rate = point[0], point[1]
                ramp = len(point) > 2 and point[2] == "ramp"
                lines.append(f"imu_point {AXES[axis]} {int(time_us)} {int(round(1000 * rate))} {int(ramp)}")
        for fault in imu.get("start_faults", []):
            lines.append(f"imu_start_fault {IMU_FAULTS[fault['kind']]} {int(fault.get('duration_us', -1))}")
        for key, value in imu.get("registers", {}).items():
            address, size = IMU_REGISTERS[key]
            lines.append(f"imu_reg {address} {size} {int(value)}")
        script = imu.get("script", [])
        if len(script) > 32:
            raise SystemExit("tb/top/run.py: the IMU script has 32 entries at most")
        for register, value, wait_us in script:
            lines.append(f"imu_script {int(register)} {int(value)} {int(wait_us)}")
        if imu.get("restart", bool(script)):
            lines.append("imu_restart")
        expect = imu.get("expect", {})
        if expect:
            counts = [int(expect.get(key, 0)) for key in ("accepted", "fault_irqs", "back_irqs", "cut_transfers")]
            lines.append("expect_imu " + " ".join(str(count) for count in counts))
    if upgrade:
        for address, size, value in upgrade_writes(upgrade):
            lines.append(f"upg 0 {address} {size} {value}")
    for number, change in enumerate(case.get("upgrade_changes", []), 1):
        for address, size, value in upgrade_writes(change["settings"]):
            lines.append(f"upg {number} {address} {size} {value}")
    return lines


def upgrade_events(case):
    """Events of the upgrade changes, merged into the scenario's event list by camera frame and line."""
    events = []
    for number, change in enumerate(case.get("upgrade_changes", []), 1):
        events.append({"kind": "upgrade", "cam": change["cam"], "frame": change["frame"], "line": change["line"],
                       "value": number})
    return events


def derotation_case(case):
    return bool(case.get("tb", {}).get("derot"))


# RUN

# A planted fault in the expectations, to show that the comparisons can fail.
def plant(folder):
    path = os.path.join(folder, "cam0_frame2.flow.hex")
    with open(path) as handle:
        lines = handle.read().splitlines()
    x, y = lines[0].split()
    lines[0] = f"{(int(x, 16) + 1) & 0xFF:02x} {y}"
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    path = os.path.join(folder, "cam3_frame2.sums.hex")
    with open(path) as handle:
        lines = handle.read().splitlines()
    fields = lines[-1].split()
    fields[0] = f"{int(fields[0], 16) ^ 1:07x}"
    lines[-1] = " ".join(fields)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# A planted fault in the first confidence byte (camera 0) of the first read whose camera 0 frame
# the model has, to show that the post-check can fail.
def plant_reads(folder, case):
    path = os.path.join(folder, "reads.txt")
    with open(path) as handle:
        lines = handle.read().splitlines()
    with open(os.path.join(folder, "read_sets.txt")) as handle:
        known = [line.split() for line in handle if line.strip()]
    grid = case.get("grid", {})
    first_confidence = 3 + 12 * grid.get("cols", 15) * grid.get("rows", 11)
    target = next(i for i, fields in enumerate(known) if 0 <= int(fields[3]) < case["frames"])
    fields = lines[target].split()
    fields[first_confidence] = f"{int(fields[first_confidence], 16) ^ 0x02:02x}"
    lines[target] = " ".join(fields)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def records_case(case):
    return bool(case.get("tb", {}).get("records"))


# A planted fault in the START field of the first record of the first record read, to show that
# the records post-check can fail.
def plant_records(folder, case):
    from model import records
    path = os.path.join(folder, "records.txt")
    with open(path) as handle:
        lines = handle.read().splitlines()
    grid = case.get("grid", {})
    fields = lines[0].split()
    offset = 0x8000 + records.window_offsets(grid.get("cols", 15), grid.get("rows", 11))[1] - int(fields[0])
    fields[2 + offset] = f"{int(fields[2 + offset], 16) ^ 0x01:02x}"
    lines[0] = " ".join(fields)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def post_simulation(case, folder, quiet=False):
    """The post-check of a derotation or records scenario; other scenarios pass it by having none."""
    if not derotation_case(case) and not records_case(case):
        return True, ""
    passed, summary = post_check.check_case(case, folder, log=(lambda text: None) if quiet else print)
    return passed, f"post-check {'PASS' if passed else 'FAIL'}: {summary}"


def run_case(name, quiet=False, planted=False, planted_reads=False, planted_records=False):
    # Full-size and extra scenarios keep their own prefix, so the default list leaves them out.
    path = os.path.join(CASES, f"{name}.json" if name.startswith(("fullsize_", "extra_")) else f"tb_{name}.json")
    with open(path) as handle:
        case = json.load(handle)
    folder = os.path.join(BUILD, name)
    os.makedirs(folder, exist_ok=True)
    for stale in glob.glob(os.path.join(folder, "*.hex")):
        os.remove(stale)

    began = time.time()
    run_model(case, folder)
    arguments = [BINARY, f"+case_dir={folder}"]
    if case.get("after"):
        after_folder = os.path.join(folder, "after")
        run_model(case, after_folder, case["after"]["cam"])
        arguments.append(f"+after_dir={after_folder}")
    flash_files(case, folder)
    if planted:
        plant(folder)
    with open(os.path.join(folder, "tb_script.txt"), "w") as handle:
        handle.write("\n".join(script_lines(case)) + "\n")
    for stale in ["reads.txt", "read_sets.txt"] + glob.glob(os.path.join(folder, "events*.txt")):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))
    model_seconds = time.time() - began

    log = os.path.join(folder, "sim.log")
    with open(log, "w") as handle:
        if case.get("description"):
            handle.write(f"scenario tb_{name}: {case['description']}\n")
            handle.flush()
        result = subprocess.run(arguments, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - began
    with open(log) as handle:
        text = handle.read().splitlines()
    summary = [line for line in text if line.startswith("tb_top: ") and "checks," in line]
    passed = result.returncode == 0 and summary and summary[-1].endswith(" 0 failures")
    if planted_reads and os.path.exists(os.path.join(folder, "reads.txt")):
        plant_reads(folder, case)
    if planted_records and os.path.exists(os.path.join(folder, "records.txt")):
        plant_records(folder, case)
    post_passed, post_summary = post_simulation(case, folder, quiet)
    with open(log, "a") as handle:
        handle.write(post_summary + "\n")
    if not quiet or not passed or not post_passed:
        for line in text:
            if " FAIL " in line or line.startswith("tb_top:") or line.startswith("sdram") or "back" in line:
                print(f"  {line}")
    status = "PASS" if passed and post_passed else "FAIL"
    detail = summary[-1] if summary else f"no summary, exit {result.returncode}"
    if post_summary:
        detail += f"; {post_summary}"
    print(f"{status} tb_{name}{' (planted)' if planted or planted_reads or planted_records else ''}: {detail} "
          f"({model_seconds:.0f} s model, {seconds:.0f} s total)", flush=True)
    return passed and post_passed


def main(argv=None):
    parser = argparse.ArgumentParser(prog="tb/top/run.py", description="Top-level testbench scenarios.")
    parser.add_argument("cases", nargs="*", help="scenario names (tests/cases/tb_<name>.json); default: all but full")
    parser.add_argument("--rebuild", action="store_true")
    parser.add_argument("--quiet", action="store_true")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--plant", action="store_true",
                        help="corrupt one flow byte and one patch sum of the expectations; the run must fail")
    parser.add_argument("--plant-reads", action="store_true",
                        help="corrupt one confidence byte of reads.txt before the post-check; the run must fail")
    parser.add_argument("--plant-records", action="store_true",
                        help="corrupt one record byte of records.txt before the post-check; the run must fail")
    args = parser.parse_args(argv)

    names = args.cases or sorted(os.path.basename(p)[3:-5] for p in glob.glob(os.path.join(CASES, "tb_*.json"))
                                 if not p.endswith("tb_full.json"))
    if not names:
        print("FAIL tb/top/run.py: no scenarios found")
        return 1
    build(args.rebuild)
    if args.plant or args.plant_reads or args.plant_records:
        passed = run_case(names[0], args.quiet, planted=args.plant, planted_reads=args.plant_reads,
                          planted_records=args.plant_records)
        print(f"tb/top: planted fault {'missed' if passed else 'caught'}")
        return 1 if passed else 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda name: run_case(name, args.quiet), names))
    failed = [name for name, ok in zip(names, results) if not ok]
    print(f"tb/top: {len(names)} scenarios, {len(failed)} failed" + (f": {' '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
