Reference model
===============

The reference model is a bit-exact description of ``osem_engine`` as seen at its
ports. It takes the slice load, the matrix stream and the count scale, and gives
the slice unload, ERROR_COUNT and SUBSET_COUNT. It has no notion of cycles. Each
beat is processed to completion before the next, which is what the drain rules
of *Interface of the OSEM engine* make visible at the ports. The model is written
in Python 3.11 with no package beyond the standard library (the self-test also
uses numpy).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/osem_model.py``
     - arithmetic, image layout, stream beat and the engine
   * - ``model/stream_rules.py``
     - phase spans of a stream and its check against the full-rate rule
   * - ``model/case_files.py``
     - reading and writing of the case files
   * - ``model/selftest.py``
     - accuracy check of the reciprocal, the ratio and the update
   * - ``model/make_seed_table.py``
     - writes ``rtl/osem_seed_table.sv``
   * - ``model/make_cases.py``
     - writes the cases under ``tests/cases``
   * - ``model/run_case.py``
     - runs the model on one case and prints a summary

Engine
------

``Engine`` holds the four image banks (256 words of 64 bits), the four ratio
copies (64 words of 256 bits), the visited map of the ratio words, the two
counters and the CONTROL field ``count_scale``. A stream beat is a ``Beat``, with
one field per stream port. ``Beat.pack`` and ``Beat.unpack`` convert it to the
256-bit word of the case files.

.. list-table::
   :header-rows: 1

   * - Method
     - Function
   * - ``load(words)``
     - writes 1,024 raster beats into the banks
   * - ``unload()``
     - returns the 1,024 raster beats
   * - ``take(beat)``, ``run(beats)``
     - process one beat or a list of beats
   * - ``finish()``
     - closes the last phase, for the statistics only
   * - ``reset()``
     - core reset: counters restart, memories are kept, beats are dropped up to
       the next ``mat_subset_first``
   * - ``error_count``, ``subset_count``
     - ERROR_COUNT and SUBSET_COUNT

The count scale is copied from ``count_scale`` at each beat with
``mat_subset_first``. The visited map is cleared at the same beat. A ratio
written to a word that is not yet visited starts from a zero line, and a read
from a word that is not visited returns 0, so every bin that the current subset
has not written reads as 0.

Arithmetic
----------

All values are unsigned integers. The products and sums are exact before the
stated wrap or truncation.

Reciprocal
~~~~~~~~~~

The reciprocal of a 40-bit D > 0 gives a pair (y, p) with 1/D close to
y x 2^(-24-p).

.. list-table::
   :header-rows: 1

   * - Step
     - Value
     - Width
   * - exponent
     - p = floor(log2 D)
     - 0 to 39
   * - normalized operand
     - m = D << (39 - p), so bit 39 is set
     - 40
   * - seed index
     - i = m[38:32]
     - 7
   * - seed
     - s = floor(2^24 / (257 + 2i)), 65,280 down to 32,832
     - 16
   * - truncated operand
     - mh = m[39:16]
     - 24
   * - product
     - t = mh x s
     - 40
   * - Newton factor
     - e = 2^25 - (t >> 15)
     - 26
   * - result
     - y = (s x e) >> 16, at most 2^24
     - 25

The seed is the reciprocal of the middle of its interval, and the table holds
it for i = 0 to 127. ``rtl/osem_seed_table.sv`` is generated from the same
function and must not be edited by hand. It is rebuilt with
``python3 model/make_seed_table.py``.

Forward projection and ratio
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each valid entry adds voxel x weight (16 x 16 bits, a 32-bit product) to S,
modulo 2^40. At the ray's last beat, with the count from that beat and the
subset's count scale k:

.. list-table::
   :header-rows: 1

   * - Step
     - Value
     - Width
   * - zero case
     - r = 0 if S = 0 or count = 0
     -
   * - reciprocal
     - (y, p) = recip(S)
     -
   * - product
     - P = count x y
     - 41
   * - shift
     - sh = p - 4 - k
     - -11 to 35
   * - rounding
     - r = (P + 2^(sh-1)) >> sh, or 0xFFFF if sh is 0 or less
     -
   * - saturation
     - r = min(r, 0xFFFF)
     - 16

The result approximates count x 2^(k+28) / S, where S is the raw 40-bit sum, because S is a 16.16 number and r a 4.12 number. A shift of 0 or less always saturates, since P is at least 2^23.

Backprojection and update
~~~~~~~~~~~~~~~~~~~~~~~~~

Each valid entry of lane k adds r x a (16 x 16 bits, a 32-bit product) to B and
the weight a to N, both modulo 2^40, with r read from copy k. At the voxel's last
beat, with x the voxel's value in its bank at that moment:

.. list-table::
   :header-rows: 1

   * - Step
     - Value
     - Width
   * - zero case
     - x' = x if N = 0
     -
   * - reciprocal
     - (y, p) = recip(N)
     -
   * - quotient
     - q = min((B x y) >> (p + 16), 2^25 - 1)
     - 25
   * - result
     - x' = min(0xFFFF, (x x q + 2^19) >> 20)
     - 16

The result approximates x x B / N / 4096. Because B never exceeds 0xFFFF x N
below its wrap, q stays below 2^24 and its limit is not reached by any stream.

Accuracy
~~~~~~~~

The self-test (``python3 model/selftest.py``) runs the reciprocal over every
value of mh, and the ratio and update over 200,000 random operands each plus
the interval edges of every seed. The Newton step falls short of the reciprocal
by up to 1.53 x 10^-5, which is one LSB at full scale.

.. list-table::
   :header-rows: 1

   * - Check
     - Worst case
   * - relative error of y against 2^47 / mh
     - -1.526 x 10^-5 to +5.9 x 10^-8
   * - largest y
     - 16,776,960 (limit 2^24)
   * - ratio against round(count x 2^k x 4096 / S), saturated
     - 1 LSB
   * - ratio against the exact quotient below 0xFFFF
     - 1.47 LSB
   * - update against x x B / N / 4096 below 0xFFFF
     - 1.51 LSB (x = 38,504, B = 6,932, N = 1)
   * - update against the same value rounded
     - 2 LSB

The update misses a bound of one LSB against the exact quotient, because the
half-LSB rounding adds to the one-sided error of the reciprocal. The self-test
reports this as a failure, and the formulas are kept as specified.

Stream rules in the model
-------------------------

The model follows *Interface of the OSEM engine* and settles the points below,
which that document leaves open. The generated cases keep clear of the first
four, so a design that reads them differently still passes.

- A ray still open when its forward phase ends writes no ratio.
- A voxel header error on the beat that carries ``mat_vox_last[k]`` ends the run
  of lane k, and its B and N are discarded.
- Within a run the update goes to the voxel named on the last beat.
- A voxel visited twice in one phase is updated twice, in order.
- Only a beat of lane k without a header error sets the bank word that later
  headers of lane k are compared with. The comparison restarts at every phase.
- In forward projection ``mat_vox_index`` and ``mat_vox_last`` are ignored, and
  in backprojection ``mat_ray_bin``, ``mat_ray_count`` and ``mat_ray_last``.
- Beats dropped after a core reset count no format error.
- A subset that starts with a backprojection beat reads only zero ratios.

Test cases
----------

Each case is a folder under ``tests/cases`` with four files for ``$readmemh``.
Each file opens with the comment ``// generated by model/make_cases.py`` and
holds one hexadecimal value per line, without a prefix.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Contents
   * - ``image_in.hex``
     - 1,024 of 16 digits
     - ``sl_in_data`` beats of the load, in raster order
   * - ``stream.hex``
     - one a beat, 64 digits
     - the stream beat, packed as below
   * - ``image_out.hex``
     - 1,024 of 16 digits
     - ``sl_out_data`` beats expected from the unload after the stream
   * - ``meta.hex``
     - 8 of 8 digits
     - stream beats, count scale k, ERROR_COUNT, SUBSET_COUNT, phases, then
       three zeros

.. list-table::
   :header-rows: 1

   * - Bits of a stream word
     - Port
   * - 127:0
     - ``mat_data``
   * - 175:128
     - ``mat_vox_index``
   * - 179:176
     - ``mat_vox_last``
   * - 195:180
     - ``mat_ray_count``
   * - 205:196
     - ``mat_ray_bin``
   * - 206
     - ``mat_ray_last``
   * - 207
     - ``mat_phase``
   * - 208
     - ``mat_subset_first``
   * - 255:209
     - 0

A case expects a core reset before its load, CONTROL.count_scale set to its k,
and an unload after its last beat. The phase count includes a phase of every
change of ``mat_phase`` and every ``mat_subset_first``.

.. list-table::
   :header-rows: 1

   * - Case
     - Beats
     - Phases
     - k
     - Errors
     - Contents
   * - ``sustained``
     - 2,489
     - 6
     - 2
     - 0
     - three subsets of 80 line-segment rays each from 16 angles, 88 of the 240
       rays a single beat long, bins in ascending order, every voxel at least
       two beats and every lane busy on every beat, so the full-rate rule holds
   * - ``basic``
     - 399
     - 2
     - 0
     - 0
     - one subset, rays and voxels of two or more beats with empty beats inside
       voxels, and random values on the ports that a phase ignores
   * - ``extremes``
     - 460
     - 9
     - 7
     - 0
     - zero sums, zero counts, zero normalizations, saturated ratios and counts
       around the saturation edge, a ray sum and a B that wrap at 2^40, update
       saturation, bins never written, a rewritten bin, two forward and two
       backprojection phases in one subset, a subset that starts in
       backprojection, and a last subset of 16 rays whose ratios lie at a
       rounding edge (see below)
   * - ``errors``
     - 65
     - 8
     - 1
     - 28
     - every kind of format error, in valid and empty slots, combined kinds on
       one entry, header errors in the middle and at the end of a voxel, a
       repeated bank word and an open run at the end of a phase, and header
       errors on the first beat of a backprojection phase that follows open
       runs and high bank words, before a lower word, a revisited word and a
       revisited voxel
   * - ``revisit``
     - 172
     - 4
     - 3
     - 0
     - single-beat rays that alternate between two and three ratio words,
       single-beat voxels in every lane on every beat, and all four voxels of a
       bank word in a row, with a second subset that reads bins of the first and
       whose first ray goes to the ratio word that the first subset wrote last
   * - ``short``
     - 479
     - 16
     - 1
     - 0
     - single-beat rays and voxels only, then two-beat voxels in four
       consecutive bank words, first in lane 0 alone and then in every lane,
       then whole bank words in every lane and four phase pairs in one subset
       (see below)
   * - ``pressure``
     - 904
     - 8
     - 4
     - 0
     - single-beat rays with one run per ratio word, then one-beat voxels in a
       new bank word on every beat, first in lanes 0 and 1 and then in every
       lane, so the backprojection breaks the full-rate rule on purpose. A third
       subset within the full-rate rule has 128 single-beat rays, sixteen to
       each ratio word, and lane 0 updates all four voxels of 64 bank words in
       the middle columns, slot 3 first, while the other lanes end a voxel every
       two or three beats. The last subset is built like the first, with the
       one-beat voxels in lanes 2 and 3, so that banks 2 and 3 also hold two or
       more dirty lines at once
   * - ``midphase``
     - 164
     - 2
     - 2
     - 0
     - one subset of six rays of 12 to 16 beats, then a backprojection in which
       lanes 0 and 1 end two-beat voxels on alternate beats and lanes 2 and 3
       run voxels of 5 and 9 beats, for a load or unload in the middle of
       either phase (see below)

The last subset of ``extremes`` checks the low bits of the ratio unit's
reciprocal. Bit 15 of every seed is set, so the top row of the product s x e is
always present, and bit b of e - 1 in that row weighs 2^(b-1) in y. For each b
from 1 to 8, one ray has that bit clear and a count that puts its ratio less
than 2^(b-1) x c below a rounding edge in P, and another has it set and its
ratio less than that above an edge. A stuck bit in that row therefore moves the
ratio by one unit. Each ratio is read at weight 0x8000 by one voxel of value
8,192 to 15,000, whose update then changes with every unit of the ratio.

The third subset of ``short`` updates the four voxels of 24 bank words in a row
in every lane, each slot first in turn. The first update of a word gives 0xFFFF
(a saturated update) or 0 (bins that the subset never writes), and each later
voxel of the word writes the whole word again, with the first x' in it. Each
later voxel has an N whose s x e lies within 2^8 of a multiple of 2^16 and an x'
that moves with one unit of y, up or down as an error of 2^8 or more in s x e
would move it. The voxels end one lane at a time, then in the pairs of lanes 0
and 1 and 2 and 3, then 1 and 2 and 3 and 0, so that the first voxels of every
lane go to both updaters. The last subset has four forward and backprojection
phase pairs. In backprojection phase k, lane k ends the phase's last voxel and
the other lanes end theirs on its first two beats, so that only bank k has an
update in flight at the drain. The first beat of the next forward phase reads
that voxel alone, and the next backprojection phase reads the ray's ratio. The
script checks that the final image differs where that read sees the voxel's old
value.

A load or unload in the middle of a phase is checked against the number of
beats that the engine took before the transfer, which is known only after the
run. ``midphase`` therefore has three more files. ``load_image.hex`` is the
image that the command loads, and ``load_out.hex`` is the image after the whole
backprojection on it, with the ratios of the forward projection on
``image_in``. ``forward_load.hex`` has one row for each split s from 0 to the
first backprojection beat, each a line of 8 digits for every voxel that the
backprojection ends (bits 27:16 the voxel, 15:0 its final value after a load
taken after s beats), in the order of the beats and lanes that end them. In
the backprojection the outcome follows from these images alone, because each
voxel is visited once:

.. list-table::
   :header-rows: 1

   * - Command after s beats
     - Unloaded image
     - Final image
   * - unload in forward projection
     - ``image_in``
     - ``image_out``
   * - load in forward projection
     -
     - ``load_image`` with the row s of ``forward_load``
   * - unload in backprojection
     - ``image_in`` with ``image_out`` at voxels ended before beat s
     - ``image_out``
   * - load in backprojection
     -
     - ``load_image`` with ``load_out`` at voxels ended at beat s or later

The script checks each of these against the model for every split.

A lane with no voxel left in a backprojection phase is given an open run on an
unvisited voxel at or above its last bank word, because every beat is checked
for a header error in every lane.

The cases are rebuilt with ``python3 model/make_cases.py``, which uses fixed
seeds and gives the same files on every run. The script checks each case
against the model again from the written files, checks the expected error count
against the errors that it placed, and checks ``sustained`` against the
full-rate rule. ``python3 model/run_case.py NAME`` prints the phases, entries,
statistics and these checks for one case.

Release 1.1 cases
-----------------

The release 1.0 files above stay as they are. The patches ``model.patch`` and
``cases.patch`` of ``eco/`` change the model and the cases of the release 1.1
copy, which ``make eco-src`` writes under ``build/eco/src``:

- The model counts SATURATION_COUNT as the interface defines it: a ray whose
  ratio the clip at 0xFFFF changes (a shift of 0 or less, or a rounded ratio
  over 0xFFFF) adds one, up to 0xFFFF; a zero sum or count and a rounded ratio
  of exactly 0xFFFF do not. ``clipped_ratio`` gives the ratio and whether the
  clip changed it.
- Each case gets a fifth file, ``clipped.hex``: one line of 8 digits for each
  beat that ends a ray with a clipped ratio (beat index x 16 + 1) or with a
  ratio of exactly 0xFFFF that was not clipped (beat index x 16 + 2). The
  bench reads it, checks each line against the stream and the totals against
  ``meta.hex``, and gives the expected count at any beat from it.
- ``meta.hex`` holds SATURATION_COUNT after the stream on its sixth line and
  the number of unclipped ratios of exactly 0xFFFF on its seventh, where
  release 1.0 has zeros.
- ``extremes`` gets two rays at the clip's edge on voxel (0, 0, 0), found by
  ``saturation_edge_rays``: one that ends at exactly 0xFFFF unclipped, and one
  whose truncated ratio is 0xFFFF, so that rounding alone clips it. It then
  has 462 beats, 11 clipped ratios and 1 unclipped ratio of 0xFFFF. In the
  other seven cases no ratio clips, and their stream and meta files are
  unchanged.

``python3 model/make_cases.py``, run in the copy, checks that the count of
kind-1 lines equals the model's count and the sixth line of ``meta.hex``.
