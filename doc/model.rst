Reference model
===============

The reference model computes the results of ``laredo_ubp`` bit for bit from
what the block sees at its ports: the register words, the ``u_pos`` and
``u_wgt`` entries and the beats of the ingest stream. It follows the
specification, section "Arithmetic", and the interface chapter, sections
"Ingest stream", "Result stream" and "Register map". The testbench compares
``m_axis_tdata`` with the sums that the model writes into the case files.

The model is plain Python with NumPy. You need Python 3.11, NumPy and, for
the tests, pytest.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``python3 scripts/gen_cases.py``
     - Writes every case folder in ``tests/cases/`` and its ``README.rst``,
       and prints a summary line per case
   * - ``python3 -m pytest -q tests/test_model.py``
     - Runs the model tests and checks that the committed case files match
       the generator and the model
   * - ``python3 model/reference.py``
     - Compares the model with the floating-point back-projection of the
       reference workload and checks the error bound

Model
-----

``model/ubp_model.py`` holds one function per step of the arithmetic. Every
quantity is a NumPy ``int64`` or a Python integer, so no step rounds except
where the specification floors or saturates.

.. list-table::
   :header-rows: 1

   * - Step
     - Function
     - Rule
   * - Ingest
     - ``ingest``
     - Splits the beats into channels of 2,048 samples. A short channel is
       filled with zeros, a long one keeps its first 512 beats and drops the
       rest up to its ``s_axis_tlast``.
   * - Term
     - ``back_projection_term``
     - sat16((2 s[k] - k (s[k+1] - s[k-1])) >> TERM_SHIFT), end samples
       replicated
   * - Squared distance
     - ``squared_distance``, ``squared_distance_walk``
     - The direct sum of squares, and the same value formed by first and
       second differences along the walk, each lane stepping x by ``LANES``
   * - Square root
     - ``isqrt``
     - Exact floor, corrected from the floating-point estimate
   * - Sample index
     - ``sample_index``
     - q = (d SOUND) >> 14, i_s = q >> 6, f = q mod 64. Out of range if
       D >= 2^40 or i_s >= 2047.
   * - Interpolation
     - ``interpolate``
     - v = 64 b[i_s] + f (b[i_s+1] - b[i_s])
   * - Weight
     - ``apply_weight``
     - t = (v w_b) >> 15, and t = 0 out of range
   * - Sum
     - ``accumulate``
     - S = t for the first channel of a pass, sat32(S + t) after it
   * - Pass
     - ``run_pass``, ``run_stream``
     - Channels are taken from the stream in order, NCHAN to a pass. The
       result is brick 0 voxels 0 to 2,047, then bricks 1, 2 and 3.

The model starts each pass from what the voxel banks held before it: the
previous pass's sums, or 0x5A5A5A5A in every voxel for the first pass, since
the banks are undefined at power-up. The first channel overwrites them, so
the value never reaches a result, but a model or a design that misses the
overwrite shows it at once.

Note that two rules of the specification cannot be observed at the ports.
The replicated sample s[-1] is multiplied by k = 0 and never changes a term.
The sum needs no saturation: t lies in -4,194,240 to 4,194,112, so 512
channels give at most 2,147,385,344 and at least -2,147,450,880, inside the
32-bit range. The model raises an error if a sum ever leaves that range.

Case files
----------

``scripts/gen_cases.py`` builds each case from fixed seeds, runs the model
on exactly the words that it writes, and writes one folder per case. Every
file holds one hexadecimal word a line, without comments, as
``$readmemh`` reads it. A second run gives identical files.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Digits
     - Contents
   * - ``regs.hex``
     - 11
     - 8
     - NCHAN, SOUND, TERM_SHIFT, then ORIGIN_XY(b) and ORIGIN_Z(b) for
       bricks 0 to 3, packed as in the register map
   * - ``pos.hex``
     - NCHAN
     - 16
     - ``u_pos`` entries 0 to NCHAN-1
   * - ``wgt0.hex``, ``wgt1.hex``
     - NCHAN
     - 16
     - ``u_wgt`` entries for pass 0 and pass 1 (equal for a one-pass case)
   * - ``stream.hex``
     - beats
     - 17
     - One ingest beat a line: bit 64 is ``s_axis_tlast``, bits 63:0 are
       ``s_axis_tdata``
   * - ``meta.hex``
     - 3
     - 8
     - Beats in ``stream.hex``, passes (1 or 2), channels streamed
   * - ``expect0.hex``, ``expect1.hex``
     - 8,192
     - 8
     - ``m_axis_tdata`` of pass 0 and pass 1 in result order (equal for a
       one-pass case)

The stream holds every channel of every pass in order, pass 1 directly
after pass 0. You must write TERM_SHIFT before the first beat, because the
ingest forms the terms as the beats arrive, and write ``wgt1.hex`` into
``u_wgt`` before the broadcast of pass 1 reads it.

.. list-table::
   :header-rows: 1

   * - Case
     - NCHAN
     - Passes
     - What it covers
   * - ``workload``
     - 32
     - 1
     - The reference workload over the whole array, pole and rim included
   * - ``boundary``
     - 4
     - 2
     - A pass boundary with every weight rewritten and the traces sent again
   * - ``channels``
     - 4
     - 1
     - A short channel (``s_axis_tlast`` on beat 100) and a long one (600
       beats), with voxels on both sides of the first filled sample
   * - ``range``
     - 4
     - 1
     - i_s = 2046 and 2047, indices up to 2135, D = 0 and D = 2^40
   * - ``small``
     - 2
     - 1
     - Full-scale samples with TERM_SHIFT 0, weights up to 0xFFFF, origins
       at the ends of their range, and voxels removed by the rule
       D >= 2^40 alone

The README in ``tests/cases`` gives the figures of each case and lists the
voxels of the ``range`` case at the index boundary.

Reference workload
------------------

``model/workload.py`` builds the workload. The array has 512 detectors on a
hemisphere of radius 40 mm (400 voxel pitches), centred on the origin.
Detector n lies at height z = R (1 - n / 511), so the heights split the
hemisphere into equal areas, and at azimuth n times the golden angle.
Detector 0 is at the pole and detector 511 on the rim. Positions are rounded
to 1/256 of the voxel pitch.

The sampling rate is 40 MHz, the speed of sound 1.5 mm/us and the voxel
pitch 0.1 mm, which gives 8/3 samples per voxel pitch and SOUND = 0x2AAB.
The four bricks lie two by two around the centre, at origins (-16, -16, -4),
(0, -16, -4), (-16, 0, -4) and (0, 0, -4).

The weight of a detector for a brick is its solid angle seen from the
brick's centre, for a detector area of 1/512 of the hemisphere facing the
centre, scaled so that the largest of all 512 x 4 weights is 65535/65536,
and rounded to 16 bits. The weights lie in 58,130 to 65,535.

Each raw trace holds the pressure pulses of three Gaussian absorbers inside
the bricks, each pulse (r - ct) exp(-(r - ct)^2 / 2 sigma^2) scaled by 1/r,
plus noise that is the sum of four uniform integers in -4 to 4. The noise
comes from a SplitMix64 counter, so it does not depend on NumPy's own
generators. TERM_SHIFT is 7, and no term of the 512 channels saturates (the
largest is 28,349).

Error bound
-----------

``model/reference.py`` back-projects the same traces in floating point with
the exact detector positions, the exact 8/3 samples per voxel pitch, the
unrounded weights and the unrounded terms. For each voxel, with W the
model's weight, tau the exact sample index, L the largest step between
neighbouring exact terms within one sample of tau, B the larger exact term
at tau, and dW the rounding error of the weight, the difference between the
model's sum and 128 times the floating-point sum is at most

.. math::

   \sum_c \Big(1 + 128\,\big(W_c (1 + L_c\,\Delta i_c) + B_c\,\mathrm{d}W_c\big)\Big)

over the channels in range. The index error is

.. math::

   \Delta i = \frac{\mathrm{SOUND}}{4096}\Big(e_p + \frac{1}{256}\Big)
   + r\,\Big|\frac{\mathrm{SOUND}}{4096} - \frac{8}{3}\Big| + \frac{1}{64}

samples, where e_p is the rounding error of the detector position and r the
distance, both in voxel pitches. The terms cover the rounding of the
position, the floor of the square root, the rounding of SOUND, the floor of
q, the floor of the term, the rounding of the weight and the floor of t. A
voxel within the index error of sample 2047 is skipped, since its range
decision can differ. ``python3 model/reference.py`` on this revision gave:

.. list-table::
   :header-rows: 1

   * - Channels
     - Reference sums
     - Largest error
     - Bound at that voxel
     - Largest error over bound
     - Skipped voxels
   * - 32 (``workload``)
     - -8,225,632 to 42,568,744
     - 532,349 (voxel 3,411)
     - 2,201,840
     - 0.276
     - 0
   * - 512 (every detector)
     - -14,132,502 to 679,663,225
     - 7,728,241 (voxel 3,411)
     - 34,701,077
     - 0.223
     - 0

The largest error is about 1.2% of the largest sum. It is mostly a bias of
the sample index, which the channels add up at the steep edges of the
pulses. SOUND is 3.1e-5 too large in relative terms, which moves the index
by about +0.033 samples at 400 voxel pitches, and the floors of d and q move
it by about -0.013 samples on average. The bound is loose by a factor of
about four. In a trial run with the SOUND term left out of the index error
it still held.

Tests
-----

``tests/test_model.py`` checks each step against values worked out by hand,
the incremental distance against the direct one for extreme origins and
positions, the square root at 0, 2^40 - 1, 2^40, near the squares of 2,000
random roots and at 2^44 - 1, the range rules at i_s = 2046 and 2047 and at
D = 2^40, the term saturation, the 32-bit range of the sum, short and long channels, the packing
of every word, and the bound above for 32 and 512 channels. It also checks
that the committed case files equal what the generator writes and what the
model computes from them, so a stale case file fails the tests.
