Plan of the OSEM engine
=======================

The OSEM engine (``osem_engine``) runs the forward projection, ratio and
backprojection steps of ordered-subset expectation maximization for one 64 x 64
slice. It is a flat hard macro in ASAP7 with 92,397 synthesized cells, 105,754
cells in the final layout and eight SRAM macros. The core runs on ``clk`` at
1.125 GHz, and the register port on ``cfg_clk`` at 250 MHz, asynchronous to
it. Ports, registers, commands and resets as seen from outside are specified in
*Interface of the OSEM engine*.

Data flow
---------

The slice is held in four image banks (``fakeram_256x64``, 256 words of 64 bits)
and the ratios of the current subset in four ratio copies (``fakeram7_64x256``,
64 words of 256 bits). Lane k owns bank k and copy k. The geometry unit sends the
system matrix four entries a beat, and lane k takes slot k of every beat. Each
subset runs a forward projection phase and then a backprojection phase.

In forward projection each lane reads the voxel named by its slot from its bank
and multiplies it by the weight. The ray accumulator adds the four products into
the ray sum S. At the last beat of a ray, S and the ray's count enter the ratio
unit, and the ratio with its bin passes the ratio queue and is broadcast (26
bits) to the four ratio stores, which work in lockstep. Each store holds one
256-bit word of its copy in a line register, merges the ratio into it and writes
the whole line through to the copy. A 64-bit visited map marks the words written
in the current subset. A word not yet visited starts from zeros and needs no
read. A visited word that is not in the line is read back first, which stalls
the four stores for one cycle.

In backprojection slot k carries a bin and a weight, and lane k's header names a
voxel of bank k. Lane k reads the ratio from copy k, multiplies it by the weight
and adds the product into B. It also adds the weight into N, the voxel's
normalization, which is formed on the fly because per-subset sensitivity images
would not fit. A bin whose word the visited map does not mark reads as 0. At the
voxel's last beat the lane queues the voxel with x, B and N, and an updater
returns x' = x B / N to bank port k.

Bank port k keeps a line register for each word with an update in flight. The
first voxel of a word reads the word into a line, and later voxels of that word
take x from the line. Every x' is merged into its line, and the whole line with
x' in it is written back in the cycle in which x' arrives, so a neighbour in the
same word is never overwritten with stale data. Two results for one line in one
cycle are merged into one write. A line that cannot be written at once is marked
dirty and written later. Bank k thus serves one read per word and one write per
voxel.

The slice port loads and unloads the image on a command from the register port,
while the stream is held.

Formats
-------

The reference model defines the arithmetic, and the RTL matches it bit for bit.
Products are exact, and every sum wraps modulo 2^40.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Format
   * - voxel x, x'
     - 16
     - unsigned integer, with k fraction bits by convention
   * - weight a
     - 16
     - unsigned 0.16
   * - count
     - 16
     - unsigned integer
   * - count scale k
     - 3
     - 0 to 7
   * - forward product x a
     - 32
     - 16.16
   * - ray sum S
     - 40
     - 24.16
   * - ratio r
     - 16
     - unsigned 4.12, rounded half-up, saturated at 0xFFFF
   * - backprojection product r a
     - 32
     - 4.28
   * - backprojection sum B
     - 40
     - 12.28
   * - normalization N
     - 40
     - 24.16
   * - reciprocal y, shift p
     - 25, 6
     - y approximates 2^(p+24) / D, truncated
   * - correction q
     - 25
     - unsigned 5.20 (B / N), saturated at 2^25 - 1

The reciprocal of a 40-bit operand D > 0 normalizes D by its leading one, takes
a 16-bit seed from a 128-entry table indexed by the next seven bits, and makes
one Newton step, truncated:

::

   p  = floor(log2 D)
   m  = D << (39 - p)                    40 bits, m[39] = 1
   i  = m[38:32]
   s  = floor(2^24 / (257 + 2 i))        seed table, 16 bits
   mh = m[39:16]                         24 bits
   t  = mh * s                           40 bits
   e  = 2^25 - (t >> 15)                 26 bits
   y  = (s * e) >> 16                    25 bits

The seed table (``osem_seed_table``) is generated from the formula for s, and the
reference model uses the same formula. The ratio unit and every updater have a
reciprocal of their own.

The ratio of a ray with sum S and count c is formed as follows:

::

   S = 0 or c = 0:   r = 0
   (y, p) = recip(S)
   P  = c * y                            41 bits
   sh = p - 4 - k                        -11 to 35
   r  = 0xFFFF                           if sh <= 0
   r  = min(0xFFFF, (P + 2^(sh-1)) >> sh)  otherwise

This is count x 2^(k+28) / S in raw integers, because S is a 16.16 number and r
a 4.12 number. A shift of 0 or less always saturates, since P is at least 2^23.

The count scale k lets voxels carry k fraction bits, so that a low-count slice is
not held to a few integer levels. It is the CONTROL field ``count_scale``,
sampled when the subset's first beat is taken and held for the whole subset.

The update of a voxel x with sums B and N is:

::

   N = 0:   x' = x
   (y, p) = recip(N)
   q  = min(2^25 - 1, (B * y) >> (p + 16))
   x' = min(0xFFFF, (x * q + 2^19) >> 20)

Bank and bin layout
-------------------

The placement of voxels in banks and of bins in ratio copies is given in
*Interface of the OSEM engine*, section Images, bins and formats. The bank skew
(row + col + row[3:2]) mod 4 spreads rows, columns and both diagonals evenly
over the banks, so that the geometry unit can fill every slot of a beat. Each
copy holds all 1,024 bins, so that the four lanes read four ratios in every
cycle.

The four voxels of a slice beat lie in four different banks, and four
consecutive beats of a row cover one word in each bank. The slice port collects
four beats in a transpose buffer and then writes (or reads) all four banks in
one cycle.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Function
   * - stream input
     - ``osem_stream_in``
     - 1
     - registers the beat at the west edge and checks its formats
   * - lane
     - ``osem_lane``
     - 4
     - slot register, bank addressing, voxel or ratio select, accumulators B
       and N, queue push with x from the bank port's line
   * - lane multiplier
     - ``osem_lane_mult``
     - 4
     - 16 x 16 column-compression tree and final adder, two stages, shared by
       both phases
   * - ray accumulator
     - ``osem_ray_sum``
     - 1
     - compresses the four lane products and adds them into S, restarting at
       each ray
   * - reciprocal
     - ``osem_reciprocal``
     - 1 + U
     - normalization, seed table (``osem_seed_table``) and Newton step
   * - ratio unit
     - ``osem_ratio_unit``
     - 1
     - count x 1/S, rounding and saturation, eight stages
   * - ratio queue
     - ``osem_fifo``
     - 1
     - ratios and bins between the ratio unit and the stores
   * - ratio store
     - ``osem_ratio_store``
     - 4
     - line register, visited map, merge and write of copy k, 16-to-1 read
       select for lane k
   * - update queue
     - ``osem_update_queue``
     - 1
     - a queue per lane, round-robin issue to the updaters
   * - updater
     - ``osem_updater``
     - U
     - x B / N, rounding and saturation, at most ten stages
   * - bank port
     - ``osem_bank_port``
     - 4
     - 16 line registers, arbitration of bank k between lane reads, line
       writes and the slice port
   * - slice port
     - ``osem_slice_port``
     - 1
     - transpose buffers, load and unload sequencing
   * - sequencer
     - ``osem_sequencer``
     - 1
     - phases, drains, credits, ``mat_ready``, commands, counters
   * - registers
     - ``osem_regs``
     - 1
     - register file on ``cfg_clk`` and every crossing to ``clk``
   * - SRAM wrappers
     - ``osem_sram_image``, ``osem_sram_ratio``
     - 4, 4
     - one macro each
   * - clock gate, synchronizer
     - ``osem_clock_gate``, ``osem_sync``
     -
     - wrappers of the ICG cell and of a two-flop synchronizer

The number of updaters U is the top parameter ``UPDATERS`` (1 to 3), set to 2.
The sustained workload ends a two-beat voxel in every lane, which needs
min(2, U) = 2 voxels a cycle, so one updater would not keep the full rate. A
third updater would only add about 9,900 cells.

.. list-table:: Synthesized cells at U = 2
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Sized by
   * - four bank ports with line registers
     - 24,239
     - 4,992
     - 16 lines a port (Credits), each a 64-bit word with its address and
       update count, looked up by lane reads and updates and merged per voxel
   * - updaters with their reciprocals
     - 19,784
     - 3,018
     - two updaters of ten stages that carry x, B, N and the tag
   * - update queues
     - 17,626
     - 3,524
     - 8 entries a lane (Credits) of 102 bits each, and the round-robin
       issue from four lanes to two updaters
   * - ratio unit with reciprocal and ratio queue
     - 8,062
     - 1,604
     - 24 queue entries (Credits)
   * - four ratio stores
     - 7,375
     - 1,528
     - a 256-bit line and a 64-bit visited map each, and the 16-to-1 select
   * - four lanes with multipliers
     - 6,744
     - 1,388
     -
   * - slice port
     - 4,718
     - 1,139
     - transpose buffers of the load and the unload
   * - stream input, sequencer, registers
     - 2,562
     - 722
     -
   * - ray accumulator and its pipeline
     - 1,287
     - 275
     -
   * - total
     - 92,397
     - 18,190
     -

The counts are those of the frozen RTL, from the flow's synthesis of commit
83a6316, which gives the same 92,397 cells as run signoff_3 (the eight macros
are left out). Synthesis flattens the design and keeps names only on
registers and macros, so each unnamed cell is counted in the unit of the cells
it drives, by majority, from the registers and macro pins back towards the
inputs (record units_1).

The first budget of about 41,500 cells and 8,400 flops gave the update queues
4 entries a lane and the four bank ports 900 flops in all. The credit loops
need 8 entries and 16 lines (see Credits), and each queue entry and line carries a
whole word or sum, so these two units alone hold 8,516 flops, about the first
estimate for the whole design. With their selects they account for 41,865
cells, about 39,000 above their first budget.

The layout adds 13,357 cells, 14.5% of the synthesized count, for 105,754 cells
in the final layout of signoff_3 (tap, filler and decap cells left out). Of
these, 4,347 are hold buffers (record cts_real_3), and the rest are the clock
tree, the port buffers and the buffers of timing repair. The final cell area
is 15,840 um2 in signoff_3, against 14,649.6 um2 after synthesis.

Pipelines
---------

Cycle 0 is the cycle in which a beat is in the stream input register. The beat
advances at the end of cycle 0 unless the sequencer holds it.

.. list-table:: Forward projection
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - beat in the input register, format checks
   * - 1
     - slot in lane k's slot register, bank k samples the word address at the
       end of the cycle
   * - 2
     - bank word and 4-to-1 voxel select registered
   * - 3, 4
     - lane multiplier stages
   * - 5
     - four products compressed and carried to the spine
   * - 6
     - ray accumulator adds into S, or loads at the ray's first beat
   * - 7
     - S, count and bin registered at the ratio unit's input
   * - 8 to 15
     - ratio unit stages, ratio out in cycle 15, at the head of an empty ratio
       queue in the same cycle
   * - 16
     - broadcast to the four stores, merged into the line and written to the
       four copies

.. list-table:: Backprojection
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - beat in the input register, format and header checks
   * - 1
     - slot in lane k's slot register, copy k samples the bin's word address,
       bank port k allocates a line and reads a new word
   * - 2
     - 16-to-1 ratio select and visited check registered
   * - 3, 4
     - lane multiplier stages (r a)
   * - 5
     - B and N add, or load at the voxel's first beat
   * - 6
     - voxel pushed into lane k's update queue with x from the line
   * - 7
     - update queue, issue register loaded at the end of the cycle
   * - 8 to 17
     - updater stages
   * - 18
     - x' merged into its line and the line written to bank k

The latencies of the interface are counted from the cycle in which the last beat
is taken, which is the cycle before cycle 0, to the cycle in which the SRAM write
is presented at the macro. Without contention a ratio is written to all four
copies in cycle 16, 17 cycles after its ray's last beat is taken. A voxel update
is written to its bank in cycle 18, 19 cycles after the voxel's last beat is
taken.

Within the full-rate rules the worst cases are 17 cycles for a ratio and 20 for
an update. Up to four lanes can push in one cycle, so a voxel may wait one cycle
in the update queue for an updater. A line write goes ahead of a line fill, and
the fill waits one cycle in a register of the bank port and then goes first. The
write that such a fill delays has not waited in the update queue, because a
lane's results come in two consecutive cycles only when the first of them
waited. Outside the rules, a read-back of a visited ratio word delays a ratio by
a cycle, and a line whose write is delayed is written in the next cycle with no
other bank access.

The ray accumulator and the eight lane accumulators are one-cycle loops whose
binary value is used every cycle. Each adds a compressed product into a 40-bit
register, with a restart select that loads instead of adding at the first beat
of a ray or a voxel. Long paths are moved out of these loops in the RTL, never by
multicycle paths.

Rate and flow control
---------------------

Full rate
~~~~~~~~~

The conditions under which a beat is taken in every cycle are given in
*Interface of the OSEM engine*, section Full rate. They hold for the following
reasons:

- In forward projection each bank serves one read per beat. Each copy takes one
  write per ray, and a ray is at least one beat. A ratio for the word in the line
  or for a word not yet visited needs no read. Only a return to a visited word
  costs a read-back, which is why the rule requires each bin word's rays to come
  as one run.
- In backprojection each copy serves one read per beat. Bank k serves one read
  per word and one write per voxel, and a lane that ends at most one voxel per
  two beats therefore needs at most one bank access per cycle. A line write wins
  over a line fill, which waits a cycle and then goes first. Forward reads and
  the slice port never meet a line write, because they wait for the phase drain.
- Four lanes that each end at most one voxel per max(2, 4/U) beats give at most
  min(2, U) voxels a cycle, and each updater takes one voxel a cycle.

Credits
~~~~~~~

Nothing behind the input register can stall, so space for an entry is reserved
when its beat is taken. The sequencer keeps a credit count for the ratio queue,
for each lane's update queue and for the lines of each bank port. A beat that
ends a ray, ends a voxel of lane k, or starts a new word in lane k is taken only
while the matching count has a credit.

A credit is reserved from the input register in cycle 0. When its entry leaves
in cycle t, the returned credit passes four registers before another beat can
reserve it: the release pulse, the credit count, the ready flop and the input
register. The credit loop is L = t + 4 cycles. Because ``mat_ready`` is
a flop, the sequencer decides one cycle ahead, and at that point one beat may
sit in the input register and another may be taken, neither of them counted
yet. Ready therefore requires two free credits, and a resource that takes e
entries a cycle needs L e + 2 entries.

.. list-table::
   :header-rows: 1

   * - Resource
     - Reserved by
     - Entry leaves (t)
     - L
     - e
     - L e + 2
     - Size
   * - ratio queue
     - a ray's last beat
     - ratio written, cycle 16
     - 20
     - 1
     - 22
     - 24
   * - update queue of lane k
     - a voxel's last beat
     - issue to an updater, cycle 8
     - 12
     - 1/2
     - 8
     - 8
   * - lines of bank port k
     - the first beat of a word
     - last update of the word written, cycle 20
     - 24
     - 1/2
     - 14
     - 16

Single-beat rays give one ray end a cycle. The ratio loop is counted to the copy
write, one cycle past the queue exit, and the two spare entries cover read-backs.
At full rate a lane ends at most one voxel and starts at most one new word per
two beats. The worst case for lines is one two-beat voxel in each word, whose
last beat is in cycle 1 and whose update is written in cycle 20. Sixteen lines
fit the 4-bit line field of the updater tag.

The first plan sized the queues from the ray and voxel ends in flight (about 16
and 6 per lane) at 20 ratio entries and 4 update entries per lane. At exactly
four entries a cycle these need 24 and 8, so the first sizes would have held the
stream.

Phase drain
~~~~~~~~~~~

At a change of ``mat_phase``, and at ``mat_subset_first``, the first beat of the
new phase waits in the input register until the last ratio or update of the
previous phase is written. ``mat_ready`` falls while it waits. After forward
projection the wait is at most 17 cycles and after backprojection at most 20,
and the ready flop adds two cycles to each. A subset therefore costs at most 41
cycles beyond its beats, which is under the 60 that the interface allows.

Commands and the stream
~~~~~~~~~~~~~~~~~~~~~~~

A load or unload runs between stream beats. Once the core has the command it
stops taking beats, lets every ratio write and voxel update already taken
complete as at a phase change, and then starts the slice port. Because
``mat_ready`` is a flop, a beat can still be taken in the cycle after the
command arrives. The beats in the input register and its spare are therefore
processed first, and the drain starts only when both are empty. The slice port
writes or reads all four banks once per four beats and takes the 1,024 beats of
a load without a stall. ``mat_ready`` stays low until the last bank write of a
load or the last beat of an unload, so the first forward read after a load
sees the new image. When both commands are pending, the unload runs first.

``mat_ready`` is low only in these cases:

- while the core is in reset, and after it until the core has a fresh copy of
  CONTROL,
- from a command's acceptance to its last bank access,
- during a phase drain,
- for want of a credit.

Resets
------

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one. Control state and valid bits are reset, and datapath registers
are not. ``rst_n`` and ``cfg_rst_n`` each pass a two-stage ``osem_sync`` in their
own domain, and ``test_mode`` selects the raw pins instead, so that scan controls
the resets.

The two resets are joined by a handshake. Each domain's reset is synchronized
into the other, and a domain leaves reset only after the other side has cleared
its half of every crossing and acknowledged. CONTROL reaches the core through a
request/acknowledge crossing (qualified data behind a synchronized toggle), and
status and counts return through synchronizers and the same handshake. Commands
are levels that the register file holds until the core reports them done. Every
crossing is listed with its scheme in the sign-off configuration.

The effect of each reset alone is specified in *Interface of the OSEM engine*,
section Resets. Inside the core a core reset clears the sequencer, the queues,
the lines and the visited map, and leaves the banks and copies as they are. The
core then requests a fresh copy of CONTROL, holds ``mat_ready`` low until it
arrives (``config_valid``), and drops beats up to the next ``mat_subset_first``.
A command that was running is cancelled and not restarted. A configuration reset
clears the register file only, and the core finishes its work with its own count
scale and resends its counts.

Clocks
------

Both clocks are defined on their ports in every mode. In the shift mode both run
at 10 ns with ``scan_en`` and ``test_mode`` high.

``clk`` enters at the middle of the west edge. A trunk of large buffers on M6 and
M7, with double width and spacing, runs east along the middle of the band between
the macro rows and branches north and south into each lane column. The tree
builder works below those taps. The SRAM clock pins hang on the same tree as the
registers, with no separate macro tree. The farthest clock pin, that of copy 3,
is about 240 um of wire from the ``clk`` port.

``cfg_clk`` enters at the north-west corner, next to the register file, and its
tree stays local to it.

Insertion delay is at most 350 ps and skew within 80 ps at every flop and SRAM,
for both clocks, in both modes and at every corner. The chip's tree balances the
engine against the geometry unit and the slice DMA from these figures.

Clock gates
~~~~~~~~~~~

Clock gates stand in the RTL as ``osem_clock_gate``. The enable of every gate is
its functional enable OR its domain's synchronized reset, because the flops
behind a closed gate would otherwise never see their synchronous reset. The test
enable of every gate is ``scan_en``, so the shift mode clocks every flop. Valid
bits stay on the free clock.

.. list-table::
   :header-rows: 1

   * - Gated flops
     - Count
     - Functional enable
   * - ratio unit
     - 1
     - an entry enters or is in a stage
   * - updater
     - U
     - an entry enters or is in a stage
   * - backprojection accumulators B and N of lane k
     - 4
     - lane k has a backprojection entry in flight
   * - slice transpose buffers
     - 1
     - a load or unload runs
   * - register file
     - 1
     - a register access or a change of status

Scan
----

The design has full scan with eight chains. Chains 0 to 6 hold the 18,087 flops
on ``clk``, 2,583 in chain 0 and 2,584 in each of the others, and chain 7 holds
the 103 flops on ``cfg_clk``, so no chain crosses a domain (signoff_3). Flops
are swapped for scan flops after the floorplan and stitched by location after
the first global placement.

No chain ends on a synchronizer's first stage. A chain output drives its port
without a scan multiplexer, and in the functional mode it would give the first
stage a fanout beyond its second stage.

The ASAP7 scan flop has only a QN output, so a chain inverts once per flop, and
the shift simulation expects the data leaving a chain inverted when the chain
length is odd.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle 1.5 times as wide as it is tall. Its area is the
synthesized cell area (with scan flops) plus the macro area, divided by the
starting utilization of 0.53. The outline is fixed at RTL freeze from the
measured cell area of the frozen synthesis (flow run of commit 83a6316):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cell area with 18,190 scan flops
     - 14,649.6 um2
   * - eight macros
     - 9,033.4 um2
   * - core, at 0.53
     - 258.606 um x 172.800 um = 44,687.1 um2
   * - die, with a 2.16 um margin
     - 262.926 um x 177.120 um = 46,569.5 um2

The core is snapped to the placement sites and rows, so its aspect is 1.497 and
the die's 1.484. The first estimate was about 28,400 um2 (206 um by 138 um)
from 8,400 scan flops and 33,100 other cells. The frozen design has 18,190
flops and 74,207 other cells, mostly in the update queues and the bank ports
(see Units), so the outline is about 1.6 times that estimate. Between the two
macro rows a band of about 80 um remains. The cells fill 53.0% of the core at
the floorplan and 56.0% in the final layout of signoff_3.

The outline stays at these figures after the freeze (``FLOORPLAN_DIE`` in the
flow settings). The two RTL fixes after the freeze add 53 flops and 63.2 um2 of
cell area, which the same rule would turn into a die 0.702 um wider and 124 um2
larger than the outline's limit allows. Held at the frozen outline, the cells
fill 53.1% of the core at the floorplan.

Macros
~~~~~~

The four ratio copies form a row flush with the north edge, and the four image
banks a row flush with the south edge. Every macro is placed in R0, so that its
pins, all on its west edge on M4, face a pin channel of 11 um to its west. Each
copy with its channel is 44.25 um wide, and the north row is 177 um long. It is
placed against the east edge, which leaves about 81 um at the west end for the
register file at the planned width. If that width falls below about 10 um, the
register file moves into the band at its north-west end. Bank k is placed below
copy k, so both macros of lane k are in its column. Every macro has a halo of
2 um, and soft blockages keep dense logic out of the mouths of the pin channels.

Logic
~~~~~

Ratio store k sits in the channel of copy k, and bank port k in the channel of
bank k. Lane k lies in the band, in the column under copy k and above bank k. The
stream pins and the stream input register run along the west edge, and the lane
slot registers carry each slot to its lane. The spine, at the middle of the band,
holds the ray accumulator, the ratio unit, the update queue, the updaters and the
sequencer. The slice port's transpose buffers sit between the banks on the south
edge, with one pipeline stage to the far banks.

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
   * - west, along the edge
     - matrix stream
     - 211
   * - west, middle
     - ``clk``, ``rst_n``
     - 2
   * - south
     - slice port
     - 132
   * - north, west end
     - register port and status
     - 77
   * - east
     - test
     - 18

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, and wide M8 and M9 straps that
carry the supply. The macros' M4 supply pins are joined by M5 straps over the
macros. The block's supply pins are the M9 straps.

Static IR drop stays within 2% of each rail. The sustained workload draws
93.0 mW in signoff_3, and the drop is 1.28% on VDD and 1.40% on VSS. The split
is recorded for signoff_1 (92.2 mW, layout of commit e85bbdc with 91,819
synthesized cells): 50.2 mW in the eight macros, about 6.3 mW each, and
42.1 mW in the logic (23.0 mW in registers, 9.7 mW in combinational cells and
9.4 mW in the clock tree). The first estimate was 54 mW, with 3 mW per macro
and about 30 mW of logic. The logic rose with the cell count, and the macros
draw twice their estimate. Power and drop are estimates, because the SRAM
views are typical only.

Routing and threshold voltage
-----------------------------

Signals are routed on M1 to M7, and M8 and M9 carry power only.

LVT is the default flavour. SLVT cells are at most 28% of all cells and are used
first on the accumulator loops and the clock trunk.

Timing budget
-------------

.. list-table:: Register to register at the slow corner
   :header-rows: 1

   * - Term
     - ps
   * - cycle
     - 889
   * - setup uncertainty
     - -25
   * - clock to output (scan flop, real load)
     - -70 to -95
   * - setup
     - -35
   * - skew
     - up to -80
   * - 5% derate
     - about -25
   * - logic and wire between distant registers
     - about 630

A bank's read data arrives about 240 ps after its clock (218 ps from the
typical-only Liberty model, plus a 10% derate), which leaves about 500 ps for the
select and the wire to the lane register. This figure is an estimate until the
macros have a slow-corner model.

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - Outside delay (ps)
     - Left inside (ps)
     - Design
   * - matrix stream
     - 355
     - 534
     - registered at the edge
   * - slice port
     - 445
     - 444
     - registered at the edge
   * - register port and status
     - 2,000 of 4,000
     - 2,000
     - register file at the west end of the north edge

RTL freeze
----------

The RTL is frozen at commit 83a6316, the last commit that changes a file in
rtl/. The frozen RTL passes every testbench run, reaches 100% of its lines and
branches, and its synthesis gives the outline above. A later RTL change needs a
reason from a report, a review or a failing test, and is made as a patch on
the frozen design.

Two such patches followed, each with the failing test as its reason:

.. list-table::
   :header-rows: 1

   * - Change
     - Failing test
     - Files
   * - A line is written in the cycle its result arrives, with x' merged into
       the write data, and a line write goes ahead of a line fill. An entry
       pushed into the empty ratio queue is offered to the stores at once.
     - the latency probes of ``make check-latency`` saw updates 21 and 22
       cycles after the voxel's last beat in full-rate phases (bound 20)
     - ``osem_bank_port.sv``, ``osem_fifo.sv``
   * - A command passes through a STOP state in which the beats already in the
       input register and its spare are processed before the drain.
     - the mid-phase command test: the last two beats taken before a load or
       unload were processed after its transfer
     - ``osem_sequencer.sv``

Release 1.1 ECO
---------------

Release 1.1 adds SATURATION_COUNT (*Interface of the OSEM engine*, register
port) as a functional ECO on the routed layout of release 1.0. The outline,
pins, macros, power grid and clock tree of 1.0 stay, and so does nearly every
cell and wire. The RTL of 1.0 stays as it is, so ``make`` still rebuilds the
1.0 database; the change is the patch ``eco/rtl.patch``, and ``make eco``
applies it to a copy.

Change
~~~~~~

The ratio unit registers a clipped flag beside each ratio, set where the
saturation step takes the ratio to 0xFFFF (``saturate_7 | overflow``, not for
a zero sum or count). The register file counts the flags that leave the unit
with ``out_valid`` in a 16-bit counter on ``clk``, reset by the core reset and
held at 0xFFFF.

The counter travels to ``cfg_clk`` as a new field of the status crossing. The
status copy grows from 35 to 51 bits, with the count in bits 50:35 above the
existing fields, whose bits keep their place. The count joins the comparison
that starts a new copy, so a change of the count alone sends the copy as a
change of ERROR_COUNT does. On ``cfg_clk`` the count is taken into
``saturation_copy`` with the other fields in the cycle of ``status_take``,
behind the register file's clock gate, and the copy is cleared by the
configuration side's link reset as ERROR_COUNT's copy is. Address 0x05 reads
it. The handshake, its synchronizers and the age bound are those of the
existing fields.

A core reset clears the status copy at its source in its second cycle, while a
copy launched just before may still be on its way to ``cfg_clk``. The register
file can then take the cleared copy while core_ready is still 1. Release 1.0
took a format error from such a copy and left STATUS.core_abort clear, and the
new field makes copies frequent during clipped bursts. In 1.1 a copy that says
the core is not ready stands for the core's reset: it sets STATUS.core_abort
and never STATUS.format_error, and the copies and core_ready are cleared as
soon as ``cfg_core_in_reset`` is seen, so that no count from before the reset
is read after it.

Cells and places
~~~~~~~~~~~~~~~~

The patch is found by ``flow/eco_patch.py``. It simulates the 1.0 netlist and
the synthesized patched RTL on the same 65,536 random words, with registers,
ports and macro pins matched by name. Every register, clock gate enable, macro
input and output port whose input differs is a target, and so is every new
register. The fan-in cone of each target is copied from the new netlist until
it reaches a net whose words equal those of a 1.0 net, which is used in its
place. A 1.0 cell that then drives nothing is removed. Equivalence of the
result with the patched RTL is proved afterwards, so a false match of the
words would fail there.

On the 1.0 netlist of signoff_4, the patch of the commit that set the goals
(eb70476) had 294 cells added and 44 removed. The patch of release 1.1, with
the change of the register file's reset handling above, has these parts
(``build/eco/flow/eco/patch.txt``):

.. list-table::
   :header-rows: 1

   * - Part
     - Registers
     - Other cells
     - Clock
   * - clipped flag in the ratio unit
     - 1
     - 
     - the ratio unit's gate
   * - counter
     - 16
     - 
     - ``clk``
   * - status copy, bits 50:35
     - 16
     - 
     - ``clk``
   * - copy in the register file
     - 16
     - 
     - the register file's gate
   * - read data bits 15:0, copy request, done bits of the copy
     - 19 changed
     - 
     - 
   * - core_ready, the error and subset copies, core_abort, format_error
     - 35 changed
     - 
     - 
   * - all parts
     - 49 new, 54 changed
     - 300 added, 99 removed
     - 

The new cells join the status link and the register file at the west end of
the north edge, and the ratio unit's flag sits by the ratio unit. They are
placed at the centre of the cells they join and legalised into free sites
with every start cell locked. The fill is removed before and placed again
after routing. Fill cells are named by row and site, so only the gaps that new
cells take get other fill.

ECO stage
~~~~~~~~~

``flow/eco.tcl`` runs on the routed 1.0 database in OpenROAD's commands:

#. the patch is applied, dead cells and nets are removed;
#. each new flop takes the leaf clock net and the scan enable net of the
   nearest 1.0 flop on the same clock root (port or clock gate), so it sits on
   the existing tree;
#. each new flop joins the chain of its clock after the nearest 1.0 flop of
   that clock, taking over the next flop's scan input with the hold buffers
   that it has, and driving that input itself;
#. fill is removed, start cells are locked, the new cells are legalised;
#. start cells and the nets that keep their pins are held, and design,
   setup and hold repair run on the new logic;
#. the wires of every net whose pins changed are removed, the global router
   routes them incrementally and the detailed router finishes them;
#. fill is placed again, the supplies are joined, and the stock flow's final
   report, extraction and GDS merge run on the result.

The 33 new flops on ``clk`` sit by the register file, whose nearest flops
are in chain 0, so that chain grows from 2,591 to 2,624 flops. Chain 7 on
``cfg_clk`` grows from 103 to 119.

Estimate and goals
~~~~~~~~~~~~~~~~~~

The goals of ``signoff/osem_engine_eco1.toml`` follow from the patch and are
set before the first ECO run. The estimate allows up to 120 cells of repair
(about one hold buffer for each new scan hop and new flop, and buffers for
new loads on 1.0 nets), and up to four fill cells removed and five added for
each cell placed into a gap of the fill.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal
   * - cells_added
     - 294 patch + 120 repair + 2,070 fill
     - at most 2,600
   * - cells_removed
     - 44 patch + 1,660 fill
     - at most 1,800
   * - cells_moved
     - 0 (start cells locked)
     - 0
   * - nets_rerouted
     - about 1,000 (new nets, 1.0 nets with new loads, moved inputs, clock
       leaves, scan links, nets of removed cells)
     - at most 1,500

The layout keeps ports, pins, pin order and outline, which the sign-off
configuration's frozen check compares with the 1.0 database.

Speed grade of 1.25 GHz
-----------------------

The 1.25 GHz grade is the engine of release 1.1 hardened again for an 800 ps
core cycle. Its function, registers and testbench are those of 1.1, and it has
one RTL patch of its own (see Unload beat count). It is signed off as its own
level, ``osem_engine_1250mhz``, with its own locked limits, and ``make grade``
builds it in ``build/grade`` from the sources of 1.1 and the patches of
``grade/series``. Releases 1.0 and 1.1 do not change.

Targets
~~~~~~~

The core cycle falls from 889 ps to 800 ps, and the SRAM power at full rate
rises with it. The port delays stay in absolute time, because they are set by
the neighbours' launch and wires and not by the period. The latencies stay in
cycles and so shrink in time. Every other target is that of 1.1.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - ``clk`` period, setup at SS, 0.63 V, 100 C, hold at FF
     - 800 ps (1.25 GHz)
   * - derate
     - 5% on cells and wires, 10% on the SRAM macros
   * - setup uncertainty
     - 25 ps on ``clk``, 100 ps on ``cfg_clk``
   * - hold uncertainty
     - 8 ps
   * - ``cfg_clk``
     - 250 MHz
   * - shift mode
     - both clocks at 100 MHz
   * - outside delay from the mean clock arrival
     - 355 ps matrix stream, 445 ps slice port, 2,000 ps register port and
       status
   * - insertion delay, skew
     - at most 350 ps, within 80 ps, at every flop and SRAM
   * - SLVT share
     - at most 28% of cells
   * - static IR drop
     - within 2% of each rail
   * - routing
     - signals on M1 to M7, supply on M8 and M9
   * - outline and pins
     - 262.926 um x 177.120 um, every pin of release 1.0
   * - rate and drain
     - four entries a cycle, under 60 cycles of drain a subset
   * - latency of a ratio, of an update
     - 18 and 20 cycles (14.4 ns and 16.0 ns)
   * - SRAM power at full rate
     - 3.34 mW a macro

Budgets at 800 ps
~~~~~~~~~~~~~~~~~

Between distant registers the terms of section Timing budget stay, and only
the cycle changes. At 800 ps, 800 - 25 - 95 - 35 - 80 - 25 = 540 ps remain
for logic and wire, against 889 - 25 - 95 - 35 - 80 - 25 = 629, about 630 ps,
at 889 ps. The terms are the setup uncertainty, the clock-to-output at its
slow end, setup, skew and derate.

A bank's read data still arrives about 240 ps after its clock. The select and
the wire to the lane register have 800 - 240 - 25 - 35 - 80 = 420 ps, and
about 410 ps after the derate, against about 500 ps at 889 ps. This stays an
estimate until the macros have a slow-corner model.

The ray accumulator and the eight lane accumulators (B and N of each lane)
stay one-cycle loops, because their binary value is used in every cycle. Each
adds a compressed product into its 40-bit register, with the restart select
that loads at the first beat of a ray or a voxel. They are timed as
single-cycle paths, with no multicycle path, and come second in the SLVT order.

A port path inside the block has the cycle less the outside delay and the
setup uncertainty. The table at 889 ps in section Timing budget gives it before
the uncertainty. A port path on ``clk`` therefore loses 89 ps, and the register
port on ``cfg_clk`` keeps its budget.

.. list-table:: Port budgets of the grade
   :header-rows: 1

   * - Interface
     - Outside delay (ps)
     - Inside at 889 ps
     - Inside at 800 ps
     - 1.1 margin, less 89 ps
   * - matrix stream
     - 355
     - 509
     - 800 - 355 - 25 = 420
     - +94.7, about +5.7
   * - slice port
     - 445
     - 419
     - 800 - 445 - 25 = 330
     - +69.2, about -19.8
   * - register port and status
     - 2,000 of 4,000
     - 1,900
     - 4,000 - 2,000 - 100 = 1,900
     - unchanged

The margins are the worst setup margins of the input groups in release 1.1
(release_1_1). The slice port's worst input is ``sl_out_ready``, which reached
the unload beat count through its increment (349.8 ps inside the block).

Power
~~~~~

The SRAM power at full rate scales with the access rate, so each macro is taken
at 3.0 mW x 1250 / 1125 = 3.34 mW in the grade's limits. The static IR drop
must stay within 2% of each rail at that power.

Floorplan and clocks
~~~~~~~~~~~~~~~~~~~~

The outline and every pin are those of release 1.0, with layer, shape,
position and order, so that the chip's floorplan takes either grade in the
same place. The sign-off configuration holds them with a frozen check against
the 1.0 layout. The macros, the logic band and the clock tree may move inside
the outline, to shorten the spine's long paths. The tree is built again for
the new period to the same insertion delay and skew. The outside delays are
counted from the mean clock arrival at the port registers, so a different
insertion delay moves the chip's balance and not the port budgets.

Threshold voltage
~~~~~~~~~~~~~~~~~

LVT stays the default flavour. SLVT is used in this order, within the 28% share:

#. the port registers, placed at their pins, and the port paths
#. the ray and lane accumulate loops
#. the reciprocal and updater paths
#. the bank read selects
#. the clock tree

The share is measured on every placed layout of the grade.

Unload beat count
~~~~~~~~~~~~~~~~~

The RTL of 1.1 is changed only where a path at 800 ps is shown to need it, by
a patch in the grade's series with the failing path as its reason. One path
did. The first placement at 800 ps (run grade_place_1, slow corner, ideal
clocks, estimated wires) has 8 failing endpoints, WNS -26.2 ps and TNS
-71.2 ps, with 3.4% SLVT (3,631 of 105,531 cells). The worst is the lane
multiplier's ``row_sum[18]``. The slice port's ``sl_out_ready`` to
``u_slice_port.send_count[10]`` fails by 11.2 ps.

In 1.1 the unload beat count was ``send_count + 11'(move)``, a ripple
increment whose carry-in is ``move`` and thus the port's ``sl_out_ready``.
``grade/unload_count.patch`` increments ``send_count`` under ``if (move)``, so
the ready reaches only the count's select. The count has the same value in
every cycle, and no latency changes.

A count taken from the registered handshake, as the load count is, would take
the ready off the path altogether. The unload count also selects the beat that
leaves in the same cycle (``next_beat`` uses ``send_count[1:0]`` and, through
the rotation, ``send_count[7:4]``), so a count one cycle late would need a
second copy of it. The select form keeps every cycle's value in one register.

Status crossing
~~~~~~~~~~~~~~~

The ratio of the ``cfg_clk`` to the ``clk`` period rises from 4.5 to 5. The
worst age of a status copy is 6 ``cfg_clk`` plus 6 ``clk`` cycles: a copy just
missed, its acknowledge and the next copy, with each synchronizer up to a cycle
late. The bound of 16 ``clk`` plus 4 ``cfg_clk`` cycles covers it only up to a
ratio of 5. At 800 ps both are 28.8 ns, and a ``cfg_clk`` slightly slow
exceeds the bound. The status age bound is therefore 6 ``cfg_clk`` plus 7
``clk`` cycles, which is 30.22 ns at 889 ps as before and 29.6 ns at 800 ps.

The crossing bench takes the clock period and the late window of its
synchronizers from the run, and ``make grade-check-crossing`` runs it at the
grade's period (0.7995 ns) with late synchronizers and a drifting
``cfg_clk``. At exactly 800 ps, ``cfg_clk`` is five ``clk`` cycles and its
phase never moves, so the grade's testbench runs use a ``clk`` period of
0.798 ns. The testbench resolves time to 1 ps and toggles its clock every half
period, so 0.7995 ns would run as 800.0 ps there. At 0.798 ns the phase drifts
by 10 ps a ``cfg_clk`` cycle and passes a whole ``clk`` cycle in about 80
``cfg_clk`` cycles.

Low-power build
---------------

The low-power build (``osem_engine_lp``) is the engine of release 1.1 with clock
gates in front of the register groups that load at most once a voxel, and with
spare cells in its base for a later metal-only change. Its function, clock,
testbench, outline and pins are those of release 1.1 in the outline and pins
of release 1.0, so a chip takes either in the same place. It is signed off as
its own level with its own locked limits, and ``make lp`` builds it in
``build/lp`` from the sources of 1.1 and the patches of ``lp/series``. Releases
1.0 and 1.1 and the 1.25 GHz grade do not change.

Targets
~~~~~~~

Every target of release 1.0 stands (setup and hold at 889 ps, port budgets,
insertion delay and skew, clock slew, SLVT share, IR drop, layers, rate, drain
and latencies). One goal is added.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - logic power (``power_mw - macro_power_mw``) on the sign-off workload at
       889 ps, with the workload case, window, power mode and corner and the
       macros' 3.0 mW of release 1.1
     - at most 30.0 mW, the total recorded beside it
   * - insertion delay and skew
     - at most 350 ps and within 80 ps at every flop, clock gate and SRAM clock
       pin, both modes, both corners
   * - outline and pins
     - those of release 1.0, held by the frozen table against its layout
   * - function
     - that of release 1.1, register by register with each clock gate taken
       as an enable
   * - spare cells
     - about 1% of the cells, in groups spread over the logic band, named
       ``spare_*``

Starting point
~~~~~~~~~~~~~~

The routed layout of release 1.1 draws 93.54 mW on the sign-off workload, of
which 50.32 mW is the eight macros (24.0 mW of it the limits' 3.0 mW a macro)
and 43.21 mW the logic (run lp_start_1). The registers take 23.00 mW, 1.258 uW
each over 18,292 registers, and almost all of it is clock-pin power, because
the registers of the four groups change their output in under 1% of cycles.
The clock tree takes 10.20 mW. The goal asks 13.2 mW of the logic.

.. list-table:: Groups to gate in release 1.1 (run lp_start_1)
   :header-rows: 1

   * - Group
     - Registers
     - Register power
     - Leaf clock share
     - Gain, less the gates
   * - update queue entries (``storage``)
     - 3,264
     - 4.49 mW
     - 1.83 mW
     - 6.26 mW
   * - bank port lines (``line_data``)
     - 4,096
     - 5.52 mW
     - 2.39 mW
     - 7.81 mW
   * - ratio store lines and visited maps
     - 1,280
     - 1.78 mW
     - 0.77 mW
     - 2.53 mW
   * - ratio queue entries (``storage``)
     - 624
     - 0.83 mW
     - 0.34 mW
     - 1.14 mW
   * - all four
     - 9,264
     - 12.62 mW
     - 5.33 mW
     - 17.73 mW

A gate costs about 1.1 uW while closed (its own power and its clock pin on the
leaf). The gain of a group needs its leaf clock nets behind its gate as well as
its registers: the registers alone would leave 30.8 mW. If every gate opened
only in a loading cycle the logic would come to about 25.5 mW, so the goal
holds while the gates, weighted by power, are open in at most about a quarter
of the cycles. The plan's first estimate of the bank ports' registers (4,992)
left out the 52 fill registers of release 1.1, and its clock tree (9.4 mW) came
from an early run of release 1.0.

Clock gates
~~~~~~~~~~~

Each new gate is an ``osem_clock_gate`` placed beside its registers, with
``scan_en`` as its test enable, and opens with exactly the condition under
which release 1.1 loads its group. The synchronized reset enters only the
visited maps' gates, because only the visited maps have a synchronous reset.
The entries and lines have none, and their gates stay closed in reset as 1.1
holds them. Pointers, tags, counts and the valid bits load in most cycles and
stay on the free clock, as do the lane multipliers' operands and the SRAM
macros' clock pins.

.. list-table::
   :header-rows: 1

   * - Gates
     - Registers a gate
     - Enable
     - Reset
   * - update queue, one a lane and entry (32)
     - 102
     - ``push[lane]`` and ``tail[lane]`` at the entry
     - no
   * - bank port, one a port and line (64)
     - 64
     - a fill of the line (``load_valid``, ``load_line``) or a result of
       either updater for the line
     - no
   * - ratio store line, one a store (4)
     - 262
     - ``merge``
     - no
   * - ratio store visited map, one a store (4)
     - 65
     - ``merge``, ``subset_start`` or the reset
     - yes
   * - ratio queue, one an entry (24)
     - 26
     - ``push`` and the write pointer at the entry
     - no

The 128 gates serve 9,292 register bits (``lp/gates.tsv``). The enable of a
gate comes from the queue's or port's control, which already sets some of the
tightest paths, and it must reach the gate earlier than the data reaches a
register, by the gate's own delay to its leaf. A gate held open without a load
changes no function, so ``make check-gate-activity`` counts, for every gate in
the workload run, the cycles it is open against the cycles its registers load.

Clock tree
~~~~~~~~~~

The tree keeps the settings of release 1.0: clusters of at most 25 um, a sink
slew aim of 45 ps and a skew aim of 40 ps. A gate is a sink of the free tree,
and the tree builder builds a subtree under each gate, so each gated group's
leaf nets are behind its gate. The gate adds its delay to its registers'
insertion delay, which the tree balances against the free branches within the
limits.

With most line and entry registers behind gates, the free leaves by the
macros hold few registers and the tree builder gives them weak drivers. An
SRAM clock pin hung on such a leaf after the tree reached 93 to 148 ps of slew
and 374.6 ps of insertion at SS in the first trial, so each SRAM clock pin gets
a driver of its own (``BUFx6f``) on the input of its leaf's driver, at the depth
of the leaf (``CLOCK_SRAM_CELL``).

Spare cells
~~~~~~~~~~~

After global placement and before scan stitching and the tree,
``flow/spare_cells.tcl`` places groups of 15 cells, about 1% of the cells it
counts then (60 groups, 900 cells, in run lp_3), on an even grid over the
logic band (the core less the macros
and their channels). A group holds two NAND2, two NOR2, two inverters, one
AOI21, one OAI21, one AO22 (the library has no 2-input multiplexer, and an
AO22 with an inverter makes one), two BUFx2, two scan flops (SDFHx1) and a
TIEHI and a TIELO cell. Every input of a gate and the data input of every flop
is tied to the group's tie cells, the outputs are open, and every spare is
held from repair and removal. The flops are on ``clk``, where the tree builder
hangs them on the nearest leaf, and on a scan chain with ``scan_en``, so the
floorplan, scan and clock checks hold for them. A reset for a spare flop is
built from its group's gates. Every spare's name starts with ``spare_``, and
``make spare-list`` lists type, name and place for the hand-off.


Port mends
----------

The ECO level, the 1.25 GHz grade and the low-power build carry four mends at
the ports that releases 1.0 to 1.4 lack. They are the patches
``eco/port_mends.patch`` and ``eco/link_mend.patch`` (section Acknowledges
across a link reset), which ``eco/series``, ``grade/series`` and ``lp/series``
apply after the patches of 1.1, so the ECO level takes them in its
ECO on the routed layout of 1.0, and the grade and the build are laid out again.
*Interface of the OSEM engine*, sections Resets and Configuration reset alone,
states the behaviour at the ports. The ECO stage takes a changed output port by
keeping the port's net and its held buffer and moving the buffer's input to the
new driver.

Port flags during a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

``mat_ready``, ``sl_in_ready``, ``sl_out_valid`` and ``cfg_ack`` are registers
that a synchronized reset clears at its first edge, so in release 1.0 they are
still high at that edge and a port takes a transfer that the reset then drops.
Each port now drives its register ANDed with the output of its domain's reset
synchronizer, so the port is low from the cycle before the reset acts. The gate
takes the synchronizer's last stage, so the crossing keeps its two stages, and
not the test multiplexer's output, so no path runs from a reset pin to an
output port. In test mode the gates still follow the synchronizers. Each of the
four output paths gains one cell. A register request that the engine samples
in the cycle before the reset acts takes effect inside but is never
acknowledged, so the master presents it again after the reset.

Count scale with the beat
~~~~~~~~~~~~~~~~~~~~~~~~~

The input register and its spare carry the core's copy of count_scale beside
each beat, taken in the cycle in which the beat is taken, and the sequencer
loads the subset's scale from the beat that starts the subset. A CONTROL copy
that reaches the core while the first beat waits in the input register, during
a drain or for a credit, no longer changes the subset's scale. The beat grows
from 209 to 212 bits.

Transfers across a configuration reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer marks a load or unload that the link reset finds running and ends
it without a done pulse, so the register file neither advances the command's
finished level nor sends a done event. A command written after the reset keeps
its level, and the sequencer starts it when the marked transfer has ended. A
command that the core had taken but not started is dropped, because the link
reset clears the core's request levels, and the sequencer starts no transfer
while the link reset lasts, so that a request level that the reset has not yet
cleared cannot start one.

Format errors as events
~~~~~~~~~~~~~~~~~~~~~~~

The status copy grows from 51 to 52 bits. Bit 51 says that the core counted an
error since the last copy. The core keeps the event until the copy that carries
it is acknowledged, and a link reset that comes first puts it back to be sent
again, so only a core reset drops it. The register file takes no copy at an
edge at which its synchronized reset acts, so no copy is acknowledged whose flag
the reset clears in the same edge. It sets STATUS.format_error from bit 51 of a
copy that says the core is ready, no longer from a change of ERROR_COUNT, which
holds at 0xFFFF and is resent after a configuration reset. An error whose copy
was taken just before a configuration reset can set the flag again after it.

Acknowledges across a link reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receiving half of each crossing (``osem_handshake``) keeps its acknowledge
toggle while it is held, and takes no copy then. It returns the toggle to 0 only
while the other side shows its hold or its seen through a synchronizer, which
each round of the reset join raises after that side's link reset has begun and
keeps until this side has seen it. The sending half therefore never reads a
receiving half's reset as the acknowledge of a copy it still holds, at any
ratio of the two clocks. A copy that a reset finds in flight stays
unacknowledged until the sending half's own link reset, which drops it, and an
error event that it carried is sent again after that reset. In releases 1.0 to
1.4 the receiving half cleared its toggle when its own side was held, so a copy
that left the request at 0 looked acknowledged for a cycle before the sender's
link reset arrived.
