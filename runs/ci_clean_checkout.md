# CI from a clean checkout

Each run below cloned the commit into an empty folder and ran `.ci/run` with HOME set to an
empty folder and no other environment but PATH.


## Release 2.3, 4e2e902 (machine otherwise idle), failed in packing

`.ci/run` on a clean clone of 4e2e902 (the RTL of ed400b6 with documents) with an empty HOME,
started at 01:00 after the release run of ed400b6 had ended, with nothing else running.

```
PASS top-coverage (1948 s)    48 scenarios, 0 failed; line coverage 96.1%
PASS netlist-compile (1067 s)
PASS planted (1047 s)         7 caught, 0 missed, 1 equivalent
PASS fourstate (435 s)        1,002,181 checks, 0 failures
PASS synth (422 s)
FAIL implementation (5823 s)  timed out after 5400 s
29 passed, 1 failed           in 97 min 4 s
```

The pack check (router1, `--no-tmdriv`, seed 1) placed in 411 s and then routed for the rest of
its 90 minutes. Most batches of 1,000 arcs took 1 to 30 s, but some took far longer, and near the
end batches of 362, 949 and 138 s moved the arcs left between 581, 48 and 160. The timing-driven
release runs of the same netlist show such batches too (up to 206 s), and seed 3 of the release
did not finish routing within its hour. The top-level scenarios took 32 minutes with 12 jobs on
this 15-core machine. The CI service's own run of the landing at 34b6a76 (the RTL of 2.2) passed
in 1,062 s; its log is not kept.

Other pack settings were then run by hand on the same netlist, side by side:

| Setting | Result |
|---|---|
| router1, `--no-tmdriv`, seed 2 | placed in 293 s, routed in 923 s |
| router1, `--no-tmdriv`, seed 3 | placed in 293 s, 13,705 arcs left after 1,338 s of routing |
| router2, `--no-tmdriv`, seed 1 | overused wires down to 1,005 at iteration 19, up to 1,400 at iteration 27, stopped |
| router2, timing-driven, seed 1 | overused wires up to 1,757 at iteration 34, stopped |

router2 still does not converge, and router1's time depends on the seed more than the settings
can be read to explain. From 50d87fb the pack check runs router1 with `--no-tmdriv` on seeds 1
and 2 side by side (scripts/ci_pack.sh) and passes with the first that packs, stopping the other.
With a bad nextpnr option both seeds fail and so does the check.

## Release 2.3, 50d87fb (machine otherwise idle)

`.ci/run` on a clean clone of 50d87fb (the RTL of ed400b6, the two-seed pack check and documents)
with an empty HOME, started at 03:13 with one hand run of nextpnr beside it.

```
PASS implementation (1953 s)  seed 2 packed after 1,532 s, seed 1 stopped; clk_proc 84.98 MHz (not a sign-off figure)
PASS top-coverage (1784 s)    48 scenarios, 0 failed; line coverage 96.1%
PASS netlist-compile (1116 s)
PASS planted (1054 s)         7 caught, 0 missed, 1 equivalent
PASS unit-imu (814 s), unit-host (722 s), unit-chain (649 s)
PASS fourstate (429 s)
PASS synth (420 s)
30 passed, 0 failed           in 32 min 34 s
```

No nextpnr process was left after the check. The twenty-minute aim is missed by the pack check
and the top-level scenarios alike.

## Release 2.2, 8c7d1b6 (machine shared)

`.ci/run` on a clean clone of 8c7d1b6 with an empty HOME, started at 18:30 beside the release
run of 7fa8912 (four place-and-route runs, eight full-size runs, the netlist runs and the golden
rebuild). 8c7d1b6 is 7fa8912 with the release-checks fix below.

```
PASS top-coverage (1753 s)    48 scenarios, 0 failed; line coverage 96.1%
PASS implementation (1493 s)  router1, --no-tmdriv, seed 1; clk_proc 89.71 MHz (not a sign-off figure)
PASS planted (1265 s)         7 caught, 0 missed, 1 equivalent
PASS netlist-compile (1166 s)
PASS fourstate (620 s)
PASS synth (356 s)
30 passed, 0 failed           in 29 min 13 s
```

Packing took about 19 minutes after synthesis, against about 50 on 2.1, with the same
settings on a similarly loaded machine. The twenty-minute aim is still missed, now by the
top-level scenarios (29 minutes) as much as by packing.

An earlier run on 0ea8cbb was stopped after 29 of its 30 checks had ended. release-checks failed
there: the moved-pin case now also reports the flash engine as changed, so its grep for
`changed: pins` at the end of the line no longer matched (fixed in 8c7d1b6). Its packing
passed in 1,097 s.

## Release 2.1, 921684f (machine shared)

`.ci/run` on a clean clone of the release commit 921684f with an empty HOME, started at 22:42
beside the release run of the same commit (four place-and-route runs, eight full-size runs, the
netlist runs and the golden rebuild), so its times say nothing of the twenty-minute aim.

```
PASS top-coverage (2023 s)    43 scenarios, 0 failed; line coverage 95.9%
PASS netlist-compile (1368 s)
PASS planted (1335 s)         7 caught, 0 missed, 1 equivalent
PASS fourstate (685 s)
PASS synth (509 s)
PASS implementation (3530 s)  router1, --no-tmdriv, seed 1; clk_proc 89.51 MHz (not a sign-off figure)
30 passed, 0 failed           in 3,531 s (58 min 51 s)
```

Every test check passed, among them the four-state run, the planted-bug rows and the netlist
compile check. Packing with router1 without timing-driven placement and routing is the longest
path: it passed after 3,530 s, 509 s of them waiting for synthesis, so placement, routing and packing took about 50 minutes on this shared machine. The twenty-minute aim is not met on release 2.1, because of packing alone.

## Release 2.1 timing fixes, 931e24e (machine shared)

`.ci/run` on a clean clone of 931e24e with an empty HOME, started beside four whole-device runs
(runs/pnr_21_closure.md, run C) and, from its 30th minute, the release run of 7d6c76c, with a
load between 17 and 37 on the 15 cores.

```
PASS top-coverage (1902 s)    43 scenarios, 0 failed; line coverage 95.9%
PASS netlist-compile (1310 s)
PASS planted (1216 s)         7 caught, 0 missed, 1 equivalent
PASS fourstate (543 s)
FAIL implementation (3395 s)  timed out after 3000 s in router2
29 passed, 1 failed
```

The two RTL fixes of 931e24e pass every short-frame scenario, unit bench and planted-bug row.
The new time limit worked: the check was stopped and CI ended with its count. Placement with
the fixed block sites ended without a stall, but router2 did not converge on this placement
without timing-driven placement: overused wires fell from 67,115 to 1,472 by iteration 15 and
then rose every iteration, to 12,292 at iteration 42 when the limit came.

Two other pack settings were then run by hand on the same netlist and block sites, seed 2,
beside the release runs. router2 with timing-driven placement and routing went from 67,857
overused wires to 932 at iteration 19 and back up to 3,151 at iteration 43, and was stopped.
router1 without timing-driven placement and routing converges, as router1 did on every
sign-off run, and CI packs with it from a07664a on, with the check's limit raised to 90 minutes.

## Release 2.1, 4f0bb3a (machine shared)

`.ci/run` on a clean clone of 4f0bb3a with an empty HOME, beside four whole-device place-and-route
runs and two full-size runs, with a load near 33 on the 15 cores for its first hour.

```
PASS top-coverage (1142 s)    43 scenarios, 0 failed; line coverage 95.9%
PASS netlist-compile (651 s)
PASS fourstate (164 s)
PASS planted (587 s)
FAIL implementation (7151 s)  placement stalled, stopped by hand (runs/pnr_21_stall.md)
29 passed, 1 failed
```

Every check but packing passed, the four-state run and the planted-bug check included. The
longest test path was the coverage run at 19 min 2 s under that load. Packing stalled in
placement, so this run does not meet the twenty-minute aim and CI fails until placement is
fixed.

## Release 2.1 features, 4f1352f (machine shared)

`.ci/run` on a clean clone of 4f1352f with an empty HOME, started at 03:39 beside the full-size
runs of 81afc8a (four Verilator runs) and two whole-device place-and-route runs, with a load
near 40 on the 15 cores for most of the run. Its time therefore says nothing of the
twenty-minute aim. When this note was written, 29 of its 30 checks had ended and packing
(`implementation`) was still placing:

```
PASS netlist-compile (1929 s)
PASS unit-host (1295 s)
PASS unit-chain (1701 s)
PASS top-coverage (3394 s)    43 scenarios, 0 failed; line coverage 95.9%
FAIL fourstate (1038 s)       VERSION read 00000100, expected 03 under mask ff
FAIL planted (1897 s)         'make -C tb/unit/chain' and 'make -C tb/unit/host' timed out
                              after 900 s on the clean tree: undecided
27 passed, 2 failed (29 of 30 ended)
```

Every short-frame scenario of releases 1.0, 2.0 and 2.1 passed with line coverage at 95.9%. The
four-state run still expected VERSION 0x03, and the two unit benches that the planted bugs use
took longer than the check's 15-minute limit on the loaded machine, so the planted check could
not decide. Both were fixed in 91807b5 (VERSION 0x04, a 40-minute limit per bench). The two new
planted rows (10 and 11, in ofs_records) were each run alone in a scratch copy with `make -C
tb/unit/host` and caught. CI has not run on 91807b5 or later.

## Commit cd74674, frame-delay blanking scenario after release 2.0

cd74674 adds tb_delay_blanking to the coverage check and a timing check of rows 0..7 at the
frame-delay port to every scenario. The machine was idle apart from this run, and every check
passed in 16 min 37 s (997 s):

```
PASS top-coverage (997 s)
PASS implementation (966 s)
PASS planted (513 s)
PASS unit-imu (475 s)
PASS unit-chain (462 s)
28 passed, 0 failed
planted bugs: 5 caught, 0 missed, 1 equivalent
```

The 35 scenarios covered 95.3% of the RTL lines (3,178 of 3,334), tb_delay_blanking took 312 s
and tb_recovery_persist 749 s after a 116 s build. The run was 61 s shorter than that of
c922c82 with one scenario more, so the spread between runs on this machine is at least a minute.

## Commit c922c82, blanking scenario and flow buffer proof after release 2.0

Two testbench additions after the release commit lengthen CI. The top-level scenario
tb_fault_blanking takes 159 to 174 s, and the flow buffer proof adds two checks (the sby tool and
the proof, 8 s). On 4678e90, with the scenario but before the proof, CI passed 26 of 26 in 18 min
47 s (1,127 s), the coverage check at 1,126 s being the longest. On c922c82, the machine idle
apart from this run, every check passed in 17 min 38 s (1,058 s):

```
PASS top-coverage (1058 s)
PASS implementation (1023 s)
PASS planted (529 s)
PASS unit-imu (493 s)
PASS unit-chain (480 s)
PASS formal (8 s)
28 passed, 0 failed
planted bugs: 5 caught, 0 missed, 1 equivalent
```

The 34 scenarios covered 95.3% of the RTL lines (3,178 of 3,334). The coverage check is now set
by the other 33 scenarios rather than tb_recovery_persist (819 s after a 114 s build), because
their run time on eleven runners has grown past it. Ordering them longest first was worked out on
the measured times of 4678e90 and would gain about 24 s, so it was not done.

## Release 2.0 (commit 4b0dbda)

4b0dbda is the commit on which `make release` passed (runs/release_2.0.md). CI ran on a clean
checkout after the release run had ended, with one single-threaded IMU fault-injection
simulation beside it, and every check passed in 17 min 2 s (1,022 s):

```
PASS top-coverage (1021 s)
PASS implementation (997 s)
PASS planted (505 s)
PASS unit-imu (473 s)
PASS unit-chain (451 s)
PASS fourstate (323 s)
26 passed, 0 failed
planted bugs: 5 caught, 0 missed, 1 equivalent
```

The 33 short-frame scenarios covered 95.1% of the RTL lines (3,171 of 3,334), with
tb_recovery_persist the last to end at 783 s. The pack check's refinement took 262 s, and its
timing figures (clk_proc 87.04 MHz with router2 and `--no-tmdriv`) are not judged.

## Commit 3aa91b0, pack check without timing-driven placement and routing

The pack check now runs nextpnr with `--no-tmdriv` besides router2 and `--timing-allow-fail`.
Tried alone on the netlist of c16cd92 first, its simulated-annealing refinement took 276 s
instead of 419 s and router2 126 s instead of 232 s, and the design routed and packed with
clk_proc at 87.0 MHz, a figure CI does not judge. 3aa91b0 has the RTL, constraints and release
flow of 659ca5e. On an idle machine every check passed in 16 min 56 s (1,016 s):

```
PASS implementation (1015 s)
PASS top-coverage (992 s)
PASS planted (466 s)
PASS unit-imu (460 s)
PASS unit-chain (431 s)
PASS fourstate (328 s)
26 passed, 0 failed
planted bugs: 5 caught, 0 missed, 1 equivalent
```

Synthesis took 314 s, the refinement 285 s and router2 159 s beside the tests. The coverage
check ended at 992 s (build 124 s, tb_recovery_persist 757 s) with 95.1% of the RTL lines. CI
is inside its twenty-minute aim by 3 minutes, and implementation and coverage now end within
half a minute of each other.

## Commit c16cd92, release 2.0 with the host testbench's early stop

c16cd92 has the RTL, constraints and flow of 659ca5e, and the host unit testbench stops at its
40th failure. The machine was idle apart from this run. Every check passed in 22 min 14 s
(1,334 s):

```
PASS implementation (1333 s)
PASS top-coverage (1068 s)
PASS planted (517 s)
PASS unit-imu (485 s)
PASS unit-chain (481 s)
PASS fourstate (335 s)
26 passed, 0 failed
planted bugs: 5 caught, 0 missed, 1 equivalent
```

Implementation is now the longest check. Synthesis took 302 s beside the tests, and the place
and route log gives 419 s to the simulated-annealing refinement after the static placer and
232 s to router2. The coverage check ended at 1,068 s (build 110 s, tb_recovery_persist
830 s), 95.1% of the RTL lines. CI misses its twenty-minute aim by 2 min 14 s.

## Release 2.0 (commit 659ca5e)

Two clean-checkout runs of the release commit. The first shared the machine with the release
run's four place-and-route seeds and a mutant run (load average 18 to 26) and took 23 min 2 s.
The second ran beside two of the release's nextpnr runs and its flash simulation, and took
21 min 29 s (1,289 s):

```
PASS top-coverage (1068 s)
PASS implementation (1289 s)
PASS unit-chain (522 s)
PASS unit-imu (521 s)
PASS fourstate (338 s)
FAIL planted (974 s)
25 passed, 1 failed
```

Both failed the planted-bug check on the same row and passed every other check:

```
planted 2: 'make -C tb/unit/host' timed out after 900 s, counted as missed
planted bugs: 4 caught, 1 missed, 1 equivalent
```

Row 2 turns every SPI read of the host unit into a write. The unit testbench then failed every
read check and went on through all its groups, whose bus waits run until the testbench's own
time limit, past the check's 900 s. The planted run of 74e620e caught the same row within the
limit, and what lengthened the run since was not traced. The host testbench now stops at its
40th failure (c16cd92). With that change and the same row planted, `make -C tb/unit/host` failed
in 1 min 56 s, build included (`SUMMARY tb_ofs_host: 136 checks, stopped at 40 failures: FAIL`).

The coverage check took 1,068 s (build 111 s, tb_recovery_persist 721 s), against 1,400 s on
ff6e1c5, so the SPI host's class method moved the tail to implementation. The 33 scenarios
cover 95.1% of the RTL lines (3,171 of 3,334).

## Commit ff6e1c5, with one place and route beside it

ff6e1c5 has the RTL of release 2.0's candidate 988b7a3 and the -O0 build of the testbench's main
process, but not the SPI host's class method (5d63512). One nextpnr run shared the machine. Every
check passed in 23 min 21 s (266 minutes of CPU):

```
PASS top-coverage (1400 s)
PASS implementation (1059 s)
PASS planted (751 s)
PASS unit-imu (404 s)
26 passed, 0 failed
```

The coverage build took 83 s. tb_recovery_persist took 1,163 s and is again the tail of the
coverage check. CI missed its twenty-minute aim by 3 min 21 s on this run.

## Coverage path, measured in a worktree (not a clean checkout)

The figures below were taken in a development worktree on a machine shared with other runs (load
average 7 to 18), one scenario at a time, so they compare settings and do not predict CI.

We profiled tb_spi on the coverage binary with perf for 30 s. The design's own evaluation is
under 4% of the time. Verilator's timing scheduler takes the rest: trigger evaluation 23%, the
ready and resume bookkeeping of the trigger schedulers about 40%, and the active region 11%. The
build has 258 trigger schedulers, and 193 of them are copies of the level wait in the SPI host's
turn taking, one for every SPI call site of the testbench. All of them are visited in every
evaluation round, so the run time follows the number of time steps and hardly the design. Every
scenario runs at 39 to 47 us of simulated time per second, and tb_recovery_persist is long only
because it simulates 40 ms (1,025 s alone).

The coverage build waits on one file. The testbench's initial processes become a single 7.2 MB
C++ function, which gcc compiles in 190 s at -Os, 188 s at -O1 and 38 s at -O0. That code only
runs between SPI bits and script steps, so the build now compiles this file at -O0 and the rest
at OPT_FAST as before (tb/top/run.py, used by the coverage check too). In CI the coverage check
also starts first and at the priority of implementation. tb_recovery_persist keeps that priority
and the other 32 scenarios run one nice step lower, with the other tests.

| Build of the coverage binary | Build | tb_spi | tb_recovery_persist |
|---|---|---|---|
| -Os throughout (before) | 197 s, 2 jobs | 187 s (209 s paired) | 1,025 s |
| main process at -O0 (after) | 71 s, 3 jobs | 206 s paired | same point (5.24 ms) after 120 s |
| OPT_FAST and OPT_GLOBAL at -O2 | 298 s, 3 jobs | 195 s | not run |
| --threads 2 | 97 s, 3 jobs | not run | 0.16 ms after 120 s |
| --no-sched-zero-delay | 231 s, 2 jobs | stops at 44.9 us | stops at 11.1 us |

The C++ optimization level does not change the simulation speed, and two threads are far slower.
With `--no-sched-zero-delay` the binary stops at the first #0 executed at run time
(`%Error-ZERODLY`), which both scenarios reach within 45 us. We did not trace that #0, and the
setting is not usable without a change to the testbench models. A copy of
the SPI host with the turn wait written as `while (serving != ticket) @(serving);` had 4 times
fewer triggers but made tb_spi far slower (148 us simulated in 20 s against 376 us), for a reason
we did not find, so it was dropped.

Results stay exact. With the new build, tb_spi and tb_recovery_persist print the same logs as
before (apart from the testbench's own line numbers and the run times) and give the same 5,084
RTL coverage points with the same counts (2,915 and 2,951 lines covered).

With a build near 90 s and tb_recovery_persist near 1,000 s at full priority, we expect the
coverage check to end near 18.5 minutes on an idle 15-core machine (not measured). That is inside twenty minutes but not
inside the 17-minute aim, and implementation (1,052 s on 901f707) is as long. The aim needs the
simulation itself faster, and the SPI host's turn wait is where most of the time goes.

We ran `.ci/run` once in the worktree on ce10f4e, held to 5 of the 15 cores with `taskset`
because the machine was shared. The load average was 8.0 at the start, up to 46.8 in the first
minutes and 22 to 35 for most of the run. All of CI's work on a third of the machine took
57 min 21 s, and 23 of 25 checks passed:

```
PASS top-coverage (3440 s)
PASS implementation (1869 s)
FAIL accuracy (201 s)
PASS unit-chain (1010 s)
PASS unit-imu (1194 s)
PASS fourstate (702 s)
FAIL planted (1114 s)
23 passed, 2 failed
```

The other checks took 0 to 623 s. All 33 scenarios passed, with 95.9% of the RTL lines as on
901f707 (3,157 of 3,292), and tb_recovery_persist took 1,953 s. The coverage binary was reused from
an earlier build of the same sources, so the build time (69 s with 8 jobs on the same 5 cores) is
not in this run. The accuracy run missed its 180 s wall-clock budget and the planted bug run's
clean tree timed out (`make -C tb/unit/chain` after 900 s), both from CPU starvation on 5 cores.
Run alone afterwards on the same 5 cores, accuracy passed in 26 s and planted caught 5 of 5 planted
bugs in 437 s. Accuracy now runs at full priority (c16d1d8), because its budget is wall-clock time
and the coverage build now runs above it. That change was not run through the whole CI.

The full-size runs (`make -C tb/top full`) now run six at once. One run peaks near 0.4 GB: the
model's 314 MB (fullsize_phase, measured with `/usr/bin/time -v`), then the simulation's 81 MB
(Verilator's figure in the full-size logs).

## With the field upgrade (commits d5c4df8 and baf5063)

The upgrade adds the IMU and derotation unit tests and 12 scenarios, 33 in all.

On d5c4df8, with the six full-size runs and two out-of-context runs on the machine, 23 of 25
checks passed in 36 min 35 s. The four-state run still expected VERSION 0x02, and the accuracy
test took 65 s against its 60 s budget. Both were fixed in 0011fec (VERSION 0x03, and a
180 s budget, which is meant to catch a hung run), and the coverage run was given 12 jobs.

On baf5063, with the derotation full-size run on the machine for its first 15 minutes, every
check passed in 24 min 44 s (280 minutes of CPU):

```
PASS implementation (1231 s)
PASS unit-imu (243 s)
PASS unit-derot (40 s)
PASS top-coverage (1483 s)
PASS planted (598 s)
25 passed, 0 failed
```

The coverage check is the longest path, 296 s to build and then 33 scenarios 12 side by side,
95.9% of the RTL lines (ofs_derotate, ofs_solver and ofs_flow_buffer 100%, ofs_imu 99.4%). Its
tail is tb_recovery_persist at 1,186 s with eleven other scenarios beside it, against about 700 s
on an idle machine in release 1.0.

On 901f707, which builds the coverage testbench with eight compile jobs, with no other run on the
machine, every check passed in 21 min 29 s (235 minutes of CPU):

```
PASS implementation (1052 s)
PASS unit-imu (236 s)
PASS top-coverage (1289 s)
PASS planted (493 s)
25 passed, 0 failed
```

The build took 281 s against 296 s, so the compile jobs gained little. tb_recovery_persist took
1,007 s beside the other scenarios, and the coverage check ended 1,289 s after its start. CI
misses its twenty-minute aim by a minute and a half.

## Idle machine (commit 6f7f57e)

With no other run on the machine, `.ci/run` on a clean checkout of 6f7f57e passed every check in
19 min 32 s (124 minutes of CPU):

```
PASS implementation (955 s)
PASS unit-chain (163 s)
PASS unit-flash (83 s)
PASS top-coverage (1171 s)
PASS fourstate (104 s)
PASS planted (411 s)
23 passed, 0 failed
```

The coverage check is the longest path: 21 scenarios at 6 side by side, 97.2% of the RTL lines.
The two recovery scenarios (6 and 13 minutes) were started last in name order. From the next
commit they start first and the check runs 8 scenarios side by side, which shortens its tail;
that was not measured.

## Checks side by side (commits 74cbc6c and 02c4200)

The checks now run in the background at once, tests at lower priority than implementation, and
CI packs with router2. Both runs shared the machine with the release run's four place-and-route
seeds and full-size simulations, so their wall times are above what CI alone takes.

The first run (74cbc6c) failed implementation and every tool check, with the tests passing:

```
make --no-print-directory pnr-seed SEED=2 SYNTH_KEY=b6206c94f2f4 PNR_FLAGS=--timing-allow-fail --router router2
make: unrecognized option '--router'
tool-yosys.rc: 127
```

make split the two flags of `ci-pack` into its own options, and `nice` cannot run the shell
built-in `command`. Both were fixed in fe05f94 (quoted flags, tools looked up through `sh -c`).
The same run's coverage check failed the top-level flash scenario, because `scripts/coverage.py`
did not write the flash command sequence that `tb/top/run.py` writes (fixed in f27ce6e).

The second run (02c4200) took 22 min 43 s:

```
PASS implementation (1138 s)
PASS unit-chain (193 s)
PASS unit-flash (113 s)
PASS planted (463 s)
FAIL top-coverage (1363 s)
PASS fourstate (132 s)
22 passed, 1 failed
```

All 21 scenarios passed and covered 97.2% of the RTL lines (flash engine 95.0%), but the check
failed because the default sensor script package, which holds only parameters, has no coverage
points. Fixed in 2f0a8a0: a package with no module is allowed to carry none, and the coverage
report was read again from that run's data with the fix, with no file missing. The whole CI was
not rerun after the fix.

Implementation (synthesis, router2 place and route, packing) is the longest check at 19 minutes
with the release run beside it. In an earlier trial on the same design with other runs on the
machine, synthesis took 3 minutes and the router2 place and route 12.5 minutes, so CI alone is
expected near 16 minutes. That was not measured.

## Earlier run (601356e)

Commit 601356e took 23 minutes with the checks one after the other and 20 of 21 passed. The pack
step failed because `ci-pack` passed its flags only to the sub-make (fixed in e6701f5).
