Data path arithmetic and models
===============================

Each camera chain turns 10-bit raw pixels into two signed bytes of flow per 64x64 patch. We keep
two Python models of this path. The bit-exact model (``model/bitexact.py``) is integer only and
defines every width, rounding and saturation, and the RTL must match it exactly. The
double-precision model (``model/reference.py``) computes the same method without rounding and is
used only to bound the error that the integer path adds. The method is the image interpolation
algorithm as given in "FPGA Implementation of an Optic Flow Sensor using the Image Interpolation
Algorithm" (Garratt, Lambert and Guillemette, ACRA 2009), sections 3 and 4.1. Both models need
only Python 3.11 and numpy.

Stages and widths
-----------------

The stages run per camera and per frame. Every image stage works on the whole frame with int64
arrays. The solver works on Python integers, because ``256*|N| + det`` can reach 66 bits.

.. list-table::
   :header-rows: 1

   * - Stage
     - Operation
     - Range
     - Width
   * - Black level
     - ``c = max(0, p - BLACK)``
     - 0..1023
     - 10 unsigned
   * - Defect
     - ``d = (c(x-1) + c(x+1) + 1) >> 1``
     - 0..1023
     - 10 unsigned
   * - Gain numerator
     - bilinear weights ``(32-fx, fx)`` and ``(32-fy, fy)``
     - 0..65535*1024
     - 26 unsigned
   * - Gain
     - ``g = (num + 512) >> 10``
     - 0..65535
     - 16 unsigned
   * - Flat field
     - ``e = min(1023, (d*g + 2048) >> 12)``
     - ``d*g`` < 2^26
     - 10 unsigned
   * - Vertical filter
     - ``v(x, y) = Σ CV[i] e(x, y − 2 + i)``, so CV0 weighs the top row
     - \|v\| <= 5*128*1023 = 654,720
     - 21 signed
   * - Horizontal filter
     - ``h(x, y) = Σ CH[j] v(x − 2 + j, y)``, so CH0 weighs the left column
     - \|h\| <= 5*128*654,720 = 419,020,800
     - 30 signed
   * - Round and shift
     - ``r = (h + 2^(s-1)) >>> s``
     - \|h + 2^30\| < 2^31
     - 32 signed
   * - Cut
     - ``f = clamp(r, 0, 255)``
     - 0..255
     - 8 unsigned
   * - Differences
     - ``gx = f2 - f1``, ``gy = f4 - f3``, ``gt = f - f0``
     - -255..255
     - 9 signed
   * - Products
     - five products of differences
     - \|p\| <= 65,025
     - 16 unsigned (squares), 17 signed
   * - A, D
     - sums of squares over 4096 pixels
     - <= 266,342,400 < 2^28
     - 28 unsigned
   * - B, C, E
     - signed sums over 4096 pixels
     - \|x\| <= 266,342,400
     - 29 signed
   * - det
     - ``A*D - B*B``
     - 0 <= det <= A*D < 2^56
     - 57 unsigned field
   * - NX, NY
     - ``C*D - B*E``, ``A*E - B*C``
     - \|N\| <= 2*266,342,400^2 < 2^57
     - 58 signed

A few of these need a word:

- A and D have only 0.8% headroom in 28 bits (4096*65,025 = 266,342,400 against 268,435,456),
  so no sum may carry an extra rounding bit.
- det never exceeds 2^56, one bit below the 57-bit field. det is never negative, because
  ``A*D >= B^2`` holds exactly (Cauchy-Schwarz) for the integer sums.
- The rounding constant ``2^(s-1)`` reaches 2^30 at SHIFT = 31, so the adder in front of the shift
  needs 32 signed bits although h itself fits in 30.
- The shift is arithmetic (floor), so -5 at SHIFT 2 rounds to -1. Any negative r is cut to 0, so
  floor and truncation give the same f, and the rule matters only inside the adder.
- DET_MIN = DET_MANT << DET_EXP can reach 255*2^63. Because det < 2^56, a threshold with
  DET_EXP >= 56 and DET_MANT != 0 makes every patch invalid, and the comparison may saturate.
  The separate det == 0 rule matters only when DET_MANT = 0.

Solver rounding
---------------

Flow in eighth pixels is ``sign(N) * min(64, q)`` with ``q = floor((256*|N| + det) / (2*det))``,
which is 128*N/det rounded half away from zero. A patch moving by d pixels towards +x gives
``f(x) = f0(x - d)``, so gt is about ``-d*f0'`` and gx about ``-16*f0'``, and the flow byte is 8d.

The saturation test ``256*|N| >= 129*det`` catches every q >= 65, so the divider is left with
q in 0..64 and needs at most 7 quotient bits (6 bits if the test is taken at q >= 64 instead,
that is ``256*|N| >= 127*det``). The dividend itself reaches 2^65 + 2^56, which is why the model
keeps the solver in Python integers. Both bytes are the invalid code 0x80 when det < DET_MIN,
det == 0, the frame has no valid reference, or the camera is not healthy.

Borders and tables
------------------

- The filter replicates the first and last rows of e for the vertical pass and the first and last
  columns of v for the horizontal pass. This is the same as replicating e on both axes.
- A defect at x = 0 takes c(1, y) and one at x = ACT_W-1 takes c(ACT_W-2, y). Neighbours are always
  black-level-corrected values, even when the neighbour is itself listed.
- The defect list is read up to the first 0xFFFFF or 128 entries. The model rejects a list that is
  not strictly ascending. An entry whose x or y lies outside the active area (for example x >= 256
  in a short frame) replaces no pixel, so the RTL must step past such an entry.
- Gain node (i0+1, j0+1) always exists up to 1024x768 (i0 <= 31, j0 <= 23). Entry (j, i) of the
  gain table is at index j*33 + i.
- The legal origin (OX >= 8, OX + 64*GRID_COLS + 8 <= ACT_W, same for y) keeps every tap inside the
  frame, so the taps need no border rule. The models refuse any other origin.

Frames without a valid reference
--------------------------------

The model marks a frame as having no valid reference when it is the first frame of the camera, when
the frame before it was cut by a fault, or when it is listed as fresh (settings commit). Such a frame
gives sums that are not compared and flow 0x80 in every patch. A cut frame gives no sums and no
flow, and the frame after it starts again without a reference.

Frame sets
----------

``bitexact.frame_sets`` applies the set rules to an ordered list of events and returns every post
with the set it went into, and every closed set with its present mask and the frame of each present
camera. An event is ``("post", cam, frame)`` for a result with last, or ``("fault", cam)`` for a
camera that leaves (fault or forced recovery). The rules, in the order the model applies them:

- A post of a camera that has not joined makes it join with its set index at O+1, and its frame is
  dropped.
- A post of a joined camera whose set index is O+1 while O is open first closes O, and every joined
  camera that has not posted O leaves.
- A joined camera's post marks it present in its set and advances its set index.
- After each event, O closes while some camera has joined and no joined camera still has O as its
  set index.

Set indices count up without wrapping in the model, and SET_SEQ is the index mod 256. At power-up
this gives an empty set 0, closed when the first camera joins and dropped by the RTL without an
interrupt, and a set 1 that holds only that camera, because the cameras that join after it start
at set 2. ``bitexact.assemble_set`` lays out
the 2*6*GRID_COLS*GRID_ROWS bytes of one set, camera-major, with 0x80 for every camera that is not
present.

Double-precision model
----------------------

The double model follows the same stages in float64 with these choices:

- No black-level clamp, no rounding of the defect mean, and no clamp of e at 1023. The gain is the
  exact bilinear interpolation of ``G/4096``.
- The filter uses the weights ``CV[i]*CH[j] / 2^SHIFT``. This is the normalised kernel scaled by
  ``sum(CV)*sum(CH) / 2^SHIFT`` (1/4 for the defaults), so both models work in the same 8-bit
  intensity units, and the flow does not depend on that scale. There is no rounding and no cut to
  0..255.
- Sums and the solve are in float64, and the flow is ``16*N/det`` pixels without clamp. A patch has no
  solution when det <= 0 or det < DET_MIN, with DET_MIN taken in the same units as the bit-exact
  model.

Scene generator
---------------

``model/scene.py`` makes each camera's raw frames from a seed:

- The texture is white Gaussian noise filtered in the Fourier domain by a Gaussian of standard
  deviation 0.01 cycles per pixel, cut off at 0.05 cycles per pixel, with the DC and Nyquist bins
  removed and normalised to unit standard deviation. It is periodic over the frame.
- Frame n shows the texture moved by n*(dx, dy) through a phase ramp on its spectrum, so the shift
  is exact at every sub-pixel amount and at the frame edges.
- The sensor model multiplies the scene (level 420, contrast 100 LSB standard deviation) by a
  vignetting shading ``1 - 0.25*r^2`` (r = 1 at the corners), adds the black level 48 and Gaussian
  noise of 1 LSB, then rounds and clamps to 10 bits. Listed defects are stuck at 1023 (hot) or 0
  (dead).
- The calibration that a camera in service would carry is derived from the same parameters: BLACK
  is the sensor black level, the defect list holds the stuck pixels, and each gain node is
  ``round(4096 / shading)`` at its position. The interpolated gain then inverts the shading to
  within 0.1% over the whole frame.

Noise, texture and defects depend only on the seed and the frame number (numpy
``SeedSequence``), so a case always produces the same files.

Test cases and dumps
--------------------

From the repository root, this command writes every dump of one case into a folder:

.. code-block:: sh

   python3 -m model.run --case tests/cases/short.json --out build/model/short

The command exits with 1 and a message on a case it cannot run, and ``--quiet`` drops the progress
lines. A case is a JSON file with these
keys:

.. list-table::
   :header-rows: 1

   * - Key
     - Default
     - Meaning
   * - ``geometry``
     - 1024, 768, 1268, 784
     - object with ``act_w``, ``act_h``, ``line_total``, ``frame_lines``
   * - ``grid``
     - 15, 11
     - object with ``cols``, ``rows``
   * - ``frames``
     - required
     - frames per camera, numbered from 0
   * - ``det_mant``, ``det_exp``
     - 1, 32
     - determinant threshold
   * - ``scene``
     - see scene generator
     - shared overrides of ``mean``, ``contrast``, ``correlation``, ``band``, ``noise``,
       ``black``, ``vignetting``
   * - ``cameras``
     - all disabled
     - list of up to six camera objects, camera k at index k
   * - ``camera_defaults``
     - none
     - camera keys applied to every listed camera unless the camera sets them
   * - ``faults``
     - none
     - list of ``{"cam": k, "frame": n}``: frame n of camera k is cut by a fault

Keys of a camera object:

.. list-table::
   :header-rows: 1

   * - Key
     - Default
     - Meaning
   * - ``enabled``
     - true
     - false leaves the camera out (no frames, never present)
   * - ``seed``
     - required
     - texture, noise and random defect seed
   * - ``motion``
     - required without ``path``
     - ``[dx, dy]`` in pixels per frame
   * - ``path``
     - none
     - list of ``[dx, dy]`` positions, one per frame, replacing ``motion``
   * - ``phase``
     - 0.1*k
     - frame phase in [0, 1), fixing the order of posts between cameras
   * - ``origin``
     - ``[32, 32]``
     - grid origin (ORIGIN_X, ORIGIN_Y)
   * - ``defects``
     - none
     - list of ``[x, y, value]`` stuck pixels, or a count for random ones (both row ends first)
   * - ``black``
     - scene black level
     - BLACK register
   * - ``cv``, ``ch``, ``shift``
     - 1,4,6,4,1 and 10
     - filter registers
   * - ``gains``
     - ``"calibrated"``
     - ``"calibrated"`` inverts the shading, ``"unity"`` leaves every gain at 4096
   * - ``scene``
     - none
     - overrides of the shared scene keys for this camera
   * - ``exposure``
     - none
     - sensor exposure and gain, see Frame records below
   * - ``regions``
     - none
     - list of ``[x0, y0, x1, y1, value]`` rectangles (x1, y1 exclusive) forced to a raw value at
       the sensor, applied in list order after the exposure

The model ignores keys that are not listed here, so a testbench can keep its own settings in the
same file. Posts are placed at time n + phase and faults at n + phase - 0.5 in frame periods, and events at
the same time are taken in camera order. The folder then holds:

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Content
   * - ``cam<k>_frame<n>.raw.hex``
     - ACT_W*ACT_H
     - raw pixel at the pins, 3 hex digits, raster order
   * - ``cam<k>_frame<n>.sensor.hex``
     - ACT_W*ACT_H
     - the sensor's image at its reset exposure and gain, before the regions, for a camera with
       exposure steps or regions only. The testbench's camera model plays these files
   * - ``cam<k>_frame<n>.f8.hex``
     - ACT_W*ACT_H
     - filtered pixel, 2 hex digits
   * - ``cam<k>_frame<n>.sums.hex``
     - patches
     - ``A B C D E ref_valid`` in raster order of patches. A and D have 7 digits. B, C and E are
       29-bit two's complement in 8 digits (the top digit is 0 or 1). With ref_valid 0 the sums
       are written as 0 and must not be compared
   * - ``cam<k>_frame<n>.flow.hex``
     - patches
     - ``X Y``, two hex bytes, 80 for invalid
   * - ``cam<k>.gains.hex``
     - 825
     - gain table, 4 hex digits, index j*33 + i
   * - ``cam<k>.defects.hex``
     - 128
     - defect table, 5 hex digits, padded with fffff
   * - ``set<n>.flow.hex``
     - 2*6*cols*rows
     - flow bytes of closed set n in the SPI layout, 2 hex digits
   * - ``sets.hex``
     - closed sets
     - ``SET_SEQ SET_PRESENT`` of each closed set, in closing order
   * - ``config.json``
     -
     - geometry, settings, scene parameters, the event order, every post with its set, and every
       closed set with the frame of each present camera

A cut frame has raw and f8 dumps but no sums or flow, because the chain reset flushes its records.
Set numbers in file names count from 0 without wrapping.

Three cases are kept in ``tests/cases``:

- ``short.json``: 256x160 frames, 3x1 grid at (32, 32), six cameras with their own motion and
  texture, defects at both row ends, four frames.
- ``origin8.json``: 3x2 grid at (8, 8), motion in x and y, one camera with negative filter
  coefficients and SHIFT 11, one with BLACK 0 and unity gains, one with random defects.
- ``rejoin.json``: five cameras with spread phases, camera 1 cut by a fault in frame 2 and joining
  again, camera 5 absent, a grid origin of (40, 56) on camera 2.

Accuracy test
-------------

The accuracy test runs both models at 1024x768 with the default geometry, filter and determinant
threshold on four scenes that differ in spectrum, contrast and noise. Every shift has its own
texture, noise and defect seed, eight defects, the black level and vignetting above, and the
matching calibration. The smooth scene is the texture of the scene generator with its defaults.

.. list-table::
   :header-rows: 1

   * - Scene
     - Texture
     - Contrast (LSB)
     - Noise (LSB)
     - Shifts
   * - smooth
     - Gaussian spectrum, 0.01 cycle/pixel deviation, cut at 0.05
     - 100
     - 1
     - 41
   * - fine
     - Butterworth noise, corner 0.04 cycle/pixel, order 4
     - 100
     - 2
     - 49
   * - low contrast
     - Butterworth noise, corner 0.02 cycle/pixel, order 4
     - 25
     - 2
     - 49
   * - edges
     - dead leaves, 4000 discs of radius 4 to 150 pixels
     - 100
     - 3
     - 49

The 41 shifts run from -4 to +4 pixels along x, y and both diagonals, at multiples of 0.2 and 0.25
and at odd values such as 0.37 and 1.37. The fine, low-contrast and edge scenes add eight oblique
shifts such as (1.3, -2.7). The new textures come from ``model/scene.py``:

- ``BandNoise`` filters white noise by a Butterworth low-pass, ``1/sqrt(1 + (f/fc)^(2n))``.
- ``DeadLeaves`` paints grey discs over each other, with radii spread as r^-3 so that edges occur
  at every scale and the spectrum falls close to 1/f. Each disc edge is covered by area over about one
  pixel, and discs wrap at the frame edges.

Both are moved by the same phase ramp, normalised and stripped of their DC and Nyquist bins as the
smooth texture. For each shift we take the patches that are valid in both models and compute
``|flow_bitexact/8 - flow_double|`` over those patches and both components. A scene meets the bar
when the mean over every such patch component of all its shifts is at most 1/8 pixel. Each scene is
judged on its own, and the command exits with 1 if any scene misses, if a scene cannot run (no patch
valid in both models, a difference that is not finite, or an error from the scene), or if the run
exceeds its time budget. The report also gives, per scene, the valid patch counts of each model, the
worst per-shift mean, the worst single patch difference, and the error of each model against the true
shift. That error is the method's own, shared by both models, and is given for information only.

The test has two sizes. The CI size keeps the scenes and seeds and runs a subset of the shifts, so
its rows are also rows of the full run:

.. list-table::
   :header-rows: 1

   * - Command
     - Shifts per scene
     - Time budget
     - Time on one core
   * - ``python3 -m model.accuracy --report <file>``
     - 9 (smooth), 11 (others)
     - 180 s
     - 17 s
   * - ``python3 -m model.accuracy --size full --report <file>``
     - 41 (smooth), 49 (others)
     - 300 s
     - 82 s

CI and ``make check`` run the CI size. The full size was run once and its figures are recorded with
the run. Every scene met the bar, with means from 0.029 pixel (smooth) to 0.035 pixel (low contrast),
and the smooth scene gave the same rows as before the other scenes were added. The error against the
true shift comes mostly from the linear interpolation of the method, which overestimates the shift
by 5 to 7% on the smooth scene and by 34 to 44% on the fine scene.

The unit tests run the command at 512x320 with a bit-exact solver that adds two eighths to every
valid x flow code and subtracts two from every y code, and check that every scene misses and the
command exits with 1. They also check that an edge scene too large for its frame is reported as
stopped and fails the command.

The figure leaves out patches that are valid in one model only. In the low-contrast scene the
bit-exact model finds 10 of 8085 patches valid that the double model rejects. Other filter settings,
determinant thresholds, noise levels above 3 LSB and frame sizes were not run.

Derotation and confidence
-------------------------

The field upgrade subtracts the flow that the camera's own rotation causes and adds a 2-bit
confidence per patch. Its bit-exact model is ``model/derotation.py``, which needs only numpy and
has no simulation dependency. With DEROT_EN = 0 every flow byte equals the 1.0 result, and the
confidence is the only new output.

IMU integration
~~~~~~~~~~~~~~~

The IMU reader holds the last accepted gyro sample of each body axis (16-bit, 16.4 LSB per deg/s)
and adds it to a 32-bit modular angle on every tick of IMU_TICK clk_proc cycles. A 16-bit counter
counts the ticks. With the default tick of 1400 cycles at 100 MHz one angle unit is
``(1/16.4) deg/s * 14 us = 1.48990e-8 rad``, which is 2^-26 rad to within 0.015%. The angle
difference over a frame shifted right by 8 is therefore the rotation in units of 2^-18 rad.

A frame of 1268 x 784 pixel clocks at 50 MHz lasts 1,988,224 clk_proc cycles or 1420.16 ticks, so
the tick count of a frame interval alternates between 1420 and 1421. The integrated angle covers
whole ticks, so its window is up to one tick (14 us) off the frame interval. The model takes the
angles and the tick count at a frame start from the event log or from the gyro simulation below.

Formation
~~~~~~~~~

``CameraState.form`` builds the record of a frame at its frame start. The record holds everything
the patches of that frame need, so a settings commit during the frame has no effect on it.

- The interval is regular when the camera has a previous frame start, its chain was not held in
  reset during the interval, and ``T = (ticks - ticks_last) mod 2^16`` lies in 1..4095.
- For each body axis ``w = wrap32(theta - theta_last) - fl(BIAS * T, 4)``, with BIAS in 1/16 LSB,
  and ``rho = fl(w, 8)``.
- MOUNT_k picks the body axis and sign of each camera angle. A source field of 3 reads as X.
- The frame is good when the interval is regular, imu_ok stayed high through it (its frame-start
  cycle included) and every camera angle fits 16 bits. ``D = r0 - r0_prev`` is formed when this
  frame and the one before are good.
- The frame is derotated when DEROT_EN is set, both frames are good and every D fits 16 bits.

The angles and tick count are stored at every frame start, and r0_prev only when the frame is good.
A derotated frame therefore needs three frame starts in a row with good IMU data after a reset, a
chain reset or an IMU fault.

The default mounts place the cameras as follows (body X forward, Y left, Z up). The unit tests
check each mount against these axes with a full rotation of the body about every axis.

.. list-table::
   :header-rows: 1

   * - Camera
     - x (right)
     - y (down)
     - z (forward)
     - MOUNT
   * - 0 front
     - -Y
     - -Z
     - +X
     - 0x035
   * - 1 right
     - -X
     - -Z
     - -Y
     - 0x174
   * - 2 back
     - +Y
     - -Z
     - -X
     - 0x131
   * - 3 left
     - +X
     - -Z
     - +Y
     - 0x070
   * - 4 up
     - -Y
     - +X
     - +Z
     - 0x085
   * - 5 down
     - -Y
     - -X
     - -Z
     - 0x1A5

Rotation term
~~~~~~~~~~~~~

A pinhole camera of focal length F that turns by small angles (a, b, c) about its x, y and z axes
sees static content at (x, y) from the principal point move by

.. code-block:: text

   u = (xy/F) a - (F + x^2/F) b + y c
   v = (F + y^2/F) a - (xy/F) b - x c

which has the sign of the 1.0 flow (content displacement, x right, y down). On the rotating scenes
below the double-precision flow of the method has a positive gain on the exact field (1.06 for the
smooth texture), so U and V keep this sign.

With a rolling shutter, row r is read r line times after the frame start. Between the captures of
one row in two frames the camera turns by ``r0 + (r / FRAME_LINES) * D``, which is exact under a
constant rate ramp. The solver takes r at the patch centre as ``L2 = 2*oy + 128*j + 63`` half lines
and forms ``kappa = fl(L2 * SHUTTER, 6)``, which is r / FRAME_LINES in units of 2^-16 when
SHUTTER = round(2^21 / FRAME_LINES). SHUTTER = 0 gives a global shutter.

.. code-block:: text

   r   = r0 + fl(kappa * D, 16)              per camera axis, 2^-18 rad
   X2  = 2*ox + 128*c + 63 - CX2             half pixels
   Y2  = L2 - CY2
   S   = Y2 * r_a - X2 * r_b
   P   = fl(fl(S, 13) * FOCAL_RECIP, 10)     about S / F
   Tu  = Y2 * r_c - 2F * r_b
   Tv  = 2F * r_a - X2 * r_c
   U   = fl(4 * X2 * P + 8 * Tu, 16)         1/64 pixel
   V   = fl(4 * Y2 * P + 8 * Tv, 16)

The term is invalid (overflow) unless P fits 18 bits and U and V fit 16 bits. Each product has
operands within 18 bits signed, so one MULT18X18D serves each.

Scale. With ``r = 2^18 * angle``, ``x = X2/2``, ``y = Y2/2`` and ``F * FOCAL_RECIP = 2^23``, the
flow in 1/64 pixel is

.. code-block:: text

   64 u = 2^-14 * X2 * S / F  -  2^-12 * F * r_b  +  2^-13 * Y2 * r_c
   U    = 2^-14 * X2 * P      -  2^-12 * F * r_b  +  2^-13 * Y2 * r_c

so U is 64 u to within the cuts of S and P. The factor 4 on X2*P and Y2*P costs no width, because
``fl(4 * X2 * P + 8 * Tu, 16)`` equals ``fl(X2 * P + 2 * Tu, 14)``. The first version of the rule
scaled X2*P by 2^-16, which gave the xy/F, x^2/F and y^2/F parts a quarter of their value. The
accuracy run below found it (every scene turning about x or y missed both bars) and the unit test
``test_quadratic_term_matches_pinhole`` now holds the scale.

The cut of S to 18 bits moves P by one step of FOCAL_RECIP / 1024, which reaches U as up to
4 abs(X2) (FOCAL_RECIP / 1024) / 2^16. At F = 512 that is about 1/32 pixel at the frame edge, and it
grows as 1/F, so lenses much shorter than F = 300 can miss the 1/16 pixel bar of the term.

Patch result
~~~~~~~~~~~~

The divider now produces three fraction bits, ``Q = floor(4M / det)`` with ``M = 256|N| + det``. For
x = M / (2 det) >= 0 we have ``floor(floor(8x) / 8) = floor(x)``, so ``Q >> 3`` is the 1.0 quotient.
``M >= 128 det`` is the 1.0 saturation test (the 1.0 quotient would be 64 or more), and below it Q
fits 9 bits. ``Q - 4 = floor(1024|N| / det)`` is the raw flow in 1/64 pixel.

.. list-table::
   :header-rows: 1

   * - Case
     - x, y
     - Confidence
   * - no reference, not healthy, det == 0 or det < DET_MIN
     - 0x80
     - 0
   * - frame not derotated
     - 1.0 values
     - from det
   * - derotated, either component saturated or the term overflows
     - 0x80
     - 0
   * - derotated, a rounded component beyond 64 eighths
     - 0x80
     - 0
   * - derotated otherwise
     - ``sign(W) * fl(|W| + 4, 3)``, ``W = +-(Q - 4) - U`` (or V)
     - from det

The rounding is to the nearest eighth, half away from zero. With U = 0 it gives
``fl(floor(1024|N|/det) + 4, 3) = floor(128|N|/det + 1/2)``, the 1.0 value, so a derotated frame
differs from 1.0 only by the term and by the saturated patches, which become invalid. The unit tests
check this on random sums, including saturated and invalid patches.

Confidence
~~~~~~~~~~

``confidence(det, T1, T2, T3)`` counts the thresholds that ``L = floor(log2 det)`` reaches. The
thresholds come from the record of the frame, whether it is derotated or not, and a patch without a
solution has confidence 0. ``solve_patch_upgrade`` given no record uses thresholds of 63, so every
confidence is 0.

Because A and D grow with the square of the image contrast, det grows with its fourth power, and
each step of 4 in L is a factor of two in contrast. On the rotating scenes at the default filter the
textures fall into different levels of the default thresholds 36, 40 and 44.

.. list-table::
   :header-rows: 1

   * - Texture
     - Median L
     - 5% to 95%
     - Mostly confidence
   * - smooth
     - 39
     - 37 to 41
     - 1 and 2
   * - fine
     - 44
     - 43 to 45
     - 2 and 3
   * - low contrast
     - 34
     - 32 to 35
     - 0
   * - edges
     - 42
     - 38 to 44
     - 2

The levels rank the texture energy, which is what they are meant to show. Within one texture a
higher level mostly had the smaller mean error, the exception being 11 patches of the edge texture at
level 0. Across textures the levels do not rank accuracy. The fine
texture reaches the highest level and has the largest derotated error (0.85 pixel), which is the
method's overestimate of the motion of fine textures and not noise. The low-contrast texture solves
to about 0.3 pixel at confidence 0. We keep the defaults.

Event-log replay
~~~~~~~~~~~~~~~~

``run_events(path)`` reads the testbench's events.txt and returns the record of every numbered frame
start, keyed by (camera, frame). Frames numbered -1 are formed, so they advance the camera's state,
but are not returned. For a frame start in cycle t the model takes:

- the angles and tick count from the acc events of cycles before t,
- the active settings from the last commit event before t (the reset values if there is none),
- the origin from the last origin event of the camera up to cycle t + 1,
- imu_ok and chain_reset over the interval from the cycle after the camera's previous frame start
  up to t itself.

A log whose cycles run backwards, with an unknown event or field count, a camera outside 0..5, or
the same frame of a camera twice raises ``ValueError``.

Rotating-camera scenes
~~~~~~~~~~~~~~~~~~~~~~

``reference.rotational_field`` gives the exact rotational flow at a pixel: content at x1 in frame
N-1 appears at ``x2 ~ K R(t2)^T R(t1) K^-1 x1`` in frame N, where t1 and t2 are the capture times of
the pixel's row in the two frames (row y at the frame start plus y line times, or the frame start
for a global shutter). ``reference.Spin`` turns the camera about a fixed axis of its own at
``rate + ramp * t``.

``scene.rotated_frame`` samples each row of a frame from a fixed texture through
``K R(t_row) K^-1``. Pure rotation needs no depth. The texture is upsampled twice in the Fourier
domain and read by cubic convolution, so it is one continuous periodic image for every frame. The
sensor model (shading, black level, noise, rounding, defects) is that of the translated scenes.

``scene.gyro_snapshots`` simulates the IMU for these scenes. Samples come at 8 kHz with a rate error
of up to 2% and a random phase, and each is the body rate at its sampling instant, rounded to
16.4 LSB per deg/s and held from 10 us later. Ticks are due every 1400 cycles, and a tick that falls
due within 200 cycles of a frame start is applied after that window. Angles and the tick count start
at random values so that they wrap in some runs. There is no gyro noise, bias or scale error.

Derotation accuracy
~~~~~~~~~~~~~~~~~~~

.. code-block:: sh

   python3 -m model.accuracy --derotation --report <file>

The run takes 40 scenes at 1024x768 (15x11 grid at (32, 32), F = 512, default principal point,
frame 1268 x 784 pixel clocks). Each of the four textures of the translation test turns about
camera x, y, z and an oblique axis, at a constant rate and under a ramp of 500 deg/s^2, with a
rolling shutter, and about two oblique axes with a global shutter. The rate is set so that the
largest exact flow at a patch centre is 2.5 to 4 pixels in frame N. The cameras rotate through all
six mounts and the sample rate error through -2% to +2%. Frames N-2, N-1 and N are formed from the
gyro simulation and frames N-1 and N are rendered.

Every scene must meet two bars:

- The bit-exact derotated flow is within 1/8 pixel, as a mean over the patches valid in both
  models and over both components, of the double-precision derotated flow (the method's flow in
  float64 less the exact field).
- The rotation term ``(U, V) / 64`` is within 1/16 pixel of the exact field at every patch, and no
  patch overflows.

The second bar leaves room for the first-order formula, which is about 0.014 pixel off the exact field
at 4 pixels, and for the integer term. Its largest error comes from fl(S, 13) and the final shift, at
up to 1/64 pixel each. The command exits with 1 if a scene misses either bar or cannot run, or if the
run exceeds 300 s. It takes about 42 s on one core and is not part of CI.

Every scene passes, with mean differences of 0.030 to 0.039 pixel and term errors of at most 0.047
pixel. The figures are recorded with the run.

Not covered: gyro noise, bias and scale error, a mount or focal length that differs from the
registers, lens distortion, translation together with rotation, and camera clocks that drift
against clk_proc.

Frame records
-------------

Release 2.1 adds a 16-byte record per camera and set, an EXPOSED bit per camera and the set-close
time. ``model/records.py`` computes all of them from the frame dumps and from the testbench's event
log, so the cycle-exact fields come from what the design did and the statistics from the frames.

Time base
~~~~~~~~~

The microsecond timer is ``time_us = floor((c - R) / 100) mod 2^32`` in clk_proc cycle c, where
R is the first cycle after the clk_proc reset release (the cycle in which the log segment opens).

.. list-table::
   :header-rows: 1

   * - Field
     - Bytes
     - Model
   * - START
     - 0-3
     - ``time_us`` in the cycle of the camera's ``cam_sof`` pulse
   * - INTERVAL
     - 4-5
     - ``min(0xFFFF, (START - previous START) mod 2^32)``, 0xFFFF when the chain was in reset in
       any cycle since the camera's previous frame start, or there was none in the segment
   * - SUM
     - 6-9
     - sum of the f8 dump over the grid pixels
   * - CLIPPED
     - 10-12
     - count of grid pixels whose raw dump value is at least CLIP
   * - DARK
     - 13-15
     - count of grid pixels whose f8 dump value is 0

The grid pixels are rows ``OY .. OY + 64 GRID_ROWS - 1`` and columns ``OX .. OX + 64 GRID_COLS
- 1``, with the origin taken as for the derotation (the last origin event up to the cycle after
the frame start). CLIP is the camera's ``clip_level`` in the cycle of the frame start, so a
change logged in that cycle counts. Fields are little-endian. SET_TIME is ``time_us`` in the
first cycle in which the set is newest, which the log gives as a ``close`` line. A frame beyond
the case's frames has no dumps, so only its START and INTERVAL are compared.

Exposure and gain marks
~~~~~~~~~~~~~~~~~~~~~~~

An exposure or gain transfer end (``xfer_end``) loads the camera's count with EXP_FRAMES, and
each of the camera's following frame starts takes one from the count while it is above zero.
Those frames are fresh (no reference, flow 0x80) and carry the EXPOSED bit in the set that takes
their flow. We apply the events of one cycle in this order: a loss (``cam_leave``) clears the
count, then a frame start is counted, then a transfer end reloads the count. So an end in the
cycle of a frame start counts from the next one. Frames numbered -1 count like any other.

Sensor exposure
~~~~~~~~~~~~~~~

The camera key ``exposure`` describes what the camera model does with its exposure and gain
registers. The sensor image (``.sensor.hex``) is the frame at the reset exposure ``ref``
(default 400 lines) and gain ``gain_ref`` (16, unity). Frame n at exposure E and gain G has, at
the pins,

.. code-block:: text

   p' = clamp(pedestal + floor((p - pedestal) * E * G / (ref * gain_ref)), 0, 1023)

with pedestal 48, rounded down below the pedestal too, and the regions written over it. E and G
come from ``steps``, a list of ``[frame, exposure, gain]`` in frame order, each holding from its
frame on. ``invalid`` lists the frames that the EXP_FRAMES rule makes fresh. Both are what the
scenario expects: the testbench checks that the camera model took exactly the stepped values at
every frame start, and the post-check checks ``invalid`` against the marks that the log gives.
The camera model takes a write into account from the frame after the one in which its STOP
came, because it latches both registers at the clock that starts each frame. An exposure of 784
lines or more lengthens the model's frame to exposure + 1 lines, which capture reports as a
fault.

Event log
~~~~~~~~~

The event log of release 2.1 has these lines besides those of the derotation replay. Each
segment has exactly one ``release``.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``<c> release``
     - cycle R, the first after the clk_proc reset release
   * - ``<c> clip <k> <value>``
     - ``clip_level`` of camera k from cycle c on (the segment header gives every camera's level)
   * - ``<c> xfer <k>``
     - ``xfer_end`` pulse of camera k
   * - ``<c> leave <k>``
     - ``cam_leave`` pulse of camera k
   * - ``<c> expframes <k> <value>``
     - EXP_FRAMES of camera k as written by the testbench
   * - ``<c> close <seq>``
     - first cycle in which set seq is newest (the flow buffer's ``set_ready``)

Reads
~~~~~

``tb/top/post_check.py`` compares every read that the testbench wrote to ``records.txt``. A read
from 0x7FF0 gives SET_TIME, EXPOSED, SET_SEQ and the records of the set it latched. A read of the
records alone that started next to a set close may have latched either the set before it or the
set it closes, and must equal one of them exactly. Records of a camera that is not present read
0. Because the close comes from a probe of the design, SET_TIME is also bounded without it: it
must lie between the last frame start of its set and the read. The testbench itself checks
CS_TIME against its own count of the cycle in which CS_N fell.

Unit tests
----------

``python3 -m unittest tests.test_model`` runs the unit tests of both models, the scene generator
and the dumps. They check each stage against hand-worked values (black clamp, defects at row ends,
gains at a node and mid-cell, edge replication, negative rounding, solver rounding, clamp and invalid
rules, set rules including a camera that joins again at O+1, flow layout) and check the dumps of the
short case against the model.

``tests.test_records`` checks the time base and INTERVAL saturation, the exposure scaling
with its floor below the pedestal and both clamps, the regions, the grid statistics on a
hand-made frame (grid edges, CLIP levels), the record layout, the EXP_FRAMES marks on a
hand-made log (an end in the cycle of a frame start, a reload, a loss, an EXP_FRAMES change, a
chain break), the clip and origin rules, SET_TIME, the dumps of a case with exposure steps and
regions, and the records post-check on a read made up from the model, which must fail on a
wrong SET_TIME, EXPOSED or record byte.

``tests.test_derotation`` checks the upgrade arithmetic. Derotation off must equal the 1.0 solver on
random sums, saturated and invalid patches included, and the fraction bits must keep the 1.0
quotient. Confidence levels, the rounding of the derotated value and the rotation term against a
float evaluation of the same formula are checked, as are the default mounts against the camera axes
and the event-log replay on small hand-made logs (a tick and a frame start in one cycle, commits just
before and at a frame start, IMU loss inside an interval and at its frame start, a chain break, the
origin one cycle late, frames numbered -1). ``tests.test_rotation`` checks the exact field against
the yaw formula and the small-angle limit, the rotated scenes against the field, the gyro
integration, the flow sign on a turning camera and the derotation run at 512x320, which must pass at
the pinhole scale and miss with the solver's scale or a corrupted term.
