Interface of the OSEM engine
============================

The engine ``osem_engine`` has four interfaces: the matrix stream from the
geometry unit, the slice port to the slice DMA, the register port on the
configuration clock, and the test pins. Every port is synchronous to one clock,
as listed below. Bit numbers count from 0, and "word" means a 32-bit register
word on the register port.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz (1.25 GHz in the 1.25 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, synchronized inside
   * - ``mat_valid``
     - in
     - 1
     - ``clk``
     - a stream beat is offered
   * - ``mat_ready``
     - out
     - 1
     - ``clk``
     - the engine takes the beat in this cycle
   * - ``mat_data``
     - in
     - 128
     - ``clk``
     - four entries, slot k in bits 32k+31 to 32k
   * - ``mat_subset_first``
     - in
     - 1
     - ``clk``
     - first beat of a subset
   * - ``mat_phase``
     - in
     - 1
     - ``clk``
     - 0 forward projection, 1 backprojection
   * - ``mat_ray_last``
     - in
     - 1
     - ``clk``
     - last beat of a ray (forward projection)
   * - ``mat_ray_bin``
     - in
     - 10
     - ``clk``
     - bin of the ray (forward projection)
   * - ``mat_ray_count``
     - in
     - 16
     - ``clk``
     - measured count of the ray (forward projection)
   * - ``mat_vox_last``
     - in
     - 4
     - ``clk``
     - bit k: last beat of lane k's voxel (backprojection)
   * - ``mat_vox_index``
     - in
     - 48
     - ``clk``
     - lane k's voxel in bits 12k+11 to 12k (backprojection)
   * - ``sl_in_valid``, ``sl_in_ready``, ``sl_in_data[63:0]``
     - in, out, in
     -
     - ``clk``
     - slice load stream
   * - ``sl_out_valid``, ``sl_out_ready``, ``sl_out_data[63:0]``
     - out, in, out
     -
     - ``clk``
     - slice unload stream
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, 250 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     - configuration reset, active low, synchronized inside
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``
     - in
     -
     - ``cfg_clk``
     - register request
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     -
     - ``cfg_clk``
     - register acknowledge and read data
   * - ``stat_busy``
     - out
     - 1
     - ``cfg_clk``
     - a load or unload command is pending
   * - ``stat_irq``
     - out
     - 1
     - ``cfg_clk``
     - interrupt, the OR of the enabled status flags
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - in
     -
     - test
     - scan shift enable, test mode, chain inputs
   * - ``scan_out[7:0]``
     - out
     -
     - test
     - chain outputs (tied low in the RTL)

Every valid/ready port transfers a beat in a cycle where both valid and ready
are high at the rising edge of ``clk``. The source must hold the beat stable
while valid is high and ready is low, and may raise valid at any time. The
engine's ready outputs come straight from flip-flops and may fall while valid is
low or high.

Images, bins and formats
------------------------

The slice is 64 by 64 voxels, each an unsigned 16-bit integer. Voxel (row, col)
has the index row x 64 + col (bits 11:6 row, bits 5:0 col) and lies in image bank
(row + col + row[3:2]) mod 4, at bank word {row, col[5:4]} (8 bits) and slot
col[3:2] of that word (bits 16s+15 to 16s of the 64-bit word). A bank word
therefore holds four voxels of one row with equal col[1:0].

A subset has up to 1,024 bins. Bin b is held in all four ratio copies at word
b[9:4] and slot b[3:0] (bits 16s+15 to 16s of the 256-bit word).

Weights are unsigned 0.16 numbers. Ratios are unsigned 4.12 numbers. Counts are
unsigned 16-bit integers. All sums are 40 bits wide and wrap modulo 2^40.

Matrix stream
-------------

Entry format
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of slot k
     - Field
   * - 15:0
     - weight (unsigned 0.16)
   * - 27:16
     - index: a voxel in forward projection, a bin in backprojection
   * - 28
     - slot valid
   * - 31:29
     - reserved, must be 0

A slot with bit 28 low is empty: it contributes nothing and is not checked.
Lane k takes slot k of every beat.

Forward projection
~~~~~~~~~~~~~~~~~~

A ray is a run of beats with ``mat_phase`` low that ends with a beat whose
``mat_ray_last`` is high. ``mat_ray_bin`` and ``mat_ray_count`` must hold the
ray's values on every beat of the ray, and the engine takes them from the last
beat. A single-beat ray has ``mat_ray_last`` high on its only beat.

For every ray the engine forms the sum S of voxel x weight over the ray's valid
entries, as a 40-bit sum of 32-bit products (voxel 16.0 x weight 0.16 = 16.16),
and from it the ratio r = count x 2^k / S in 4.12, computed as the reference
model defines (a reciprocal with a seed table and one Newton step, then a
product, a rounding half-up and a saturation at 0xFFFF). S = 0 gives r = 0. The
count scale k is the CONTROL field of the register port, sampled when the
subset's first beat is taken, and it holds for the whole subset.

The ratio is written to the ray's bin in all four ratio copies. Two rays of one
subset with the same bin leave the later ray's ratio. A ray still open when its
phase ends writes no ratio, and its sum is dropped. Bins that no ray of the
current subset has written read as 0 in its backprojection.

A ratio is written when the last of the four ratio copies' SRAM writes that
carry it is presented at the macro. In a phase that meets the full-rate rules
(section Full rate), this is at most 18 cycles after the cycle in which the
ray's last beat is taken, for every ray whose last beat is taken after the
phase's drain.

Backprojection
~~~~~~~~~~~~~~

In backprojection, slot k carries a bin (index bits 9:0) and a weight a, and
``mat_vox_index[12k+11:12k]`` names lane k's voxel. A voxel of lane k is a run of
beats that ends with a beat whose ``mat_vox_last[k]`` is high. The header must
name the same voxel on every beat of the run. The lanes' voxels are independent:
each lane has its own runs.

For every voxel the lane forms B, the 40-bit sum of r x a (4.12 x 0.16 = 4.28,
32 bits) over the voxel's valid entries, with r read from copy k, and N, the
40-bit sum of the weights a. At the voxel's last beat the voxel is queued for an
updater, which writes x' = x x B / N to the voxel, computed as the reference model
defines (a reciprocal of N, a product with B, a product with x, a rounding
half-up and a saturation at 0xFFFF). N = 0 leaves the voxel unchanged.

Each lane must visit its bank's voxels in ascending bank word order within one
backprojection phase, and must not visit one voxel twice in one phase.

A voxel update completes in the cycle in which the image bank's SRAM write that
carries x' is presented at the macro. In a phase that meets the full-rate rules,
this is at most 20 cycles after the cycle in which the voxel's last beat is
taken, for every voxel whose last beat is taken after the phase's drain.

A run of beats at the end of a backprojection phase without ``mat_vox_last[k]``
gives lane k no update.

Subsets and phases
~~~~~~~~~~~~~~~~~~

A subset starts with a beat whose ``mat_subset_first`` is high, normally with
``mat_phase`` low, and consists of a forward projection phase followed by a
backprojection phase. A change of ``mat_phase`` between two taken beats, or a
beat with ``mat_subset_first``, starts a new phase. Before the engine processes
the first beat of a new phase, it completes every ratio write or voxel update of
the previous phase, so the backprojection reads every ratio of its forward
projection, and a forward projection reads every updated voxel. The drain holds
``mat_ready`` low and costs under 60 cycles per subset.

At ``mat_subset_first`` the engine forgets which ratio words the previous subset
wrote, so every bin reads as 0 until the new subset writes it.

Full rate
~~~~~~~~~

Within a phase, a beat is taken in every cycle in which ``mat_valid`` is high
(four entries a cycle, ray and voxel boundaries included) when both hold:

- no ratio word is written again within a subset after a ratio of another word
  was written in between (each bin word's rays come as one run), and
- each lane ends at most one voxel per max(2, 4/U) beats, where U is the
  number of updaters (2 in this design).

Otherwise ``mat_ready`` falls for as many cycles as the ratio or update path
needs, and no entry is lost.

``mat_ready`` is a register, so the engine sees a change of phase only once it
has taken the phase's first beat, and the drain stall follows the first one or
two beats. ``mat_ready`` can also fall for one cycle between the phase's first
and second beats. The full rate therefore holds from the first beat taken after
the drain to the phase's last beat, and the testbench measures
``entries_per_cycle`` over that window.

Format errors
~~~~~~~~~~~~~

An entry with a format error is ignored and counted in ERROR_COUNT, and sets
STATUS.format_error. Errors are:

.. list-table::
   :header-rows: 1

   * - Phase
     - Error
   * - both
     - a valid slot with a reserved bit set
   * - forward
     - a valid slot whose voxel is not in bank k
   * - backprojection
     - a valid slot whose bin has bit 11 or bit 10 set
   * - backprojection
     - a beat whose lane k voxel header is not in bank k, or lies in a lower bank
       word than lane k's earlier voxels of this phase

A header error is counted once per beat, whether slot k is valid or not, and
the whole entry is ignored. A voxel whose last beat has a header error is not
updated. Only one error is counted per entry.

Slice port
----------

The slice port loads the whole image from ``sl_in`` and unloads it to
``sl_out`` in 1,024 beats each, in raster order, four voxels a beat: beat j
carries row j / 16 and columns 4 x (j mod 16) to 4 x (j mod 16) + 3, with column
4 x (j mod 16) + i in bits 16i+15 to 16i.

``sl_in_ready`` is high only while a load is running, and ``sl_out_valid`` only
while an unload is running. A load or unload runs only on a command from the
register port (COMMAND). After the core has taken the command, the engine stops
taking stream beats, completes every ratio write and voxel update already taken,
and only then starts the transfer. The command is done when the last bank write
of a load, or the last beat of an unload, has been transferred. The stream is
then taken again.

The engine accepts the 1,024 load beats without a stall while
``sl_in_valid`` is high, and sends unload beats without a gap while
``sl_out_ready`` is high.

Register port
-------------

A request is presented with ``cfg_req`` high and held, with ``cfg_we``,
``cfg_addr`` and ``cfg_wdata``, until ``cfg_ack``. The engine samples a request
at the first ``cfg_clk`` edge at which ``cfg_req`` is high outside reset, so
``cfg_ack`` is high for one ``cfg_clk`` cycle, the next, and ``cfg_rdata`` holds
the read data in that cycle (0 for writes). For the register port, reset lasts
from edge 3 of a configuration reset to the second edge after ``cfg_rst_n``
rises. A request first sampled at edge 2 is not acknowledged (section Resets). A
request still or again high in the cycle after ``cfg_ack`` is a new request. A write
takes effect in the cycle of ``cfg_ack``. Addresses are word addresses. Unused
addresses read 0 and ignore writes. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Function
   * - 0x00
     - CONTROL
     - 2:0 count_scale
     - RW
     - count scale k of the ratio (0 to 7)
   * -
     -
     - 8 irq_done, 9 irq_error, 10 irq_abort
     - RW
     - interrupt enables of STATUS bits 0, 1 and 2 to 3
   * - 0x01
     - COMMAND
     - 0 load, 1 unload
     - RW1S
     - writing 1 requests the transfer, the bit reads 1 while pending
   * - 0x02
     - STATUS
     - 0 done
     - RW1C
     - a command completed
   * -
     -
     - 1 format_error
     - RW1C
     - the core counted a format error
   * -
     -
     - 2 core_abort
     - RW1C
     - a core reset aborted the core's work
   * -
     -
     - 3 command_abort
     - RW1C
     - a core reset cancelled or refused a command
   * -
     -
     - 8 core_ready
     - RO
     - the core is out of reset and has the configuration
   * - 0x03
     - ERROR_COUNT
     - 15:0
     - RO
     - entries with a format error since the core reset, saturating at 0xFFFF
   * - 0x04
     - SUBSET_COUNT
     - 15:0
     - RO
     - subsets started since the core reset, wrapping
   * - 0x05
     - SATURATION_COUNT
     - 15:0
     - RO
     - rays whose ratio was clipped to 0xFFFF since the core reset, saturating
       at 0xFFFF (added in release 1.1)

All RW bits read back as written and are 0 after a configuration reset, as are
COMMAND and the STATUS flags. A STATUS flag set in the cycle of a write that
clears it stays set. ``stat_busy`` is COMMAND bit 0 OR bit 1.
``stat_irq`` is (done AND irq_done) OR (format_error AND irq_error) OR
((core_abort OR command_abort) AND irq_abort).

CONTROL and an accepted command reach the core within 4 ``cfg_clk`` cycles plus
16 ``clk`` cycles of the write, and a new count_scale holds for every subset
whose first beat is taken after it has reached the core. ERROR_COUNT,
SUBSET_COUNT, SATURATION_COUNT, core_ready and the flags follow the core within
6 ``cfg_clk`` cycles plus 7 ``clk`` cycles (the age bound), so a read can show a
count that is up to that much old. A beat's format errors, and a subset at its
first beat, are counted when the beat leaves the input register, after any drain
or credit wait that holds it, and the age bound runs from that cycle. The age is
counted to the ``cfg_clk`` cycle in which the read request is sampled, the cycle
before ``cfg_ack``. In release 1.0, address 0x05 is unused and reads 0.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Bound
     - Sum of the stages
     - Bound at 1.125 GHz
     - Bound at 1.25 GHz
   * - CONTROL or a command to the core
     - 4 ``cfg_clk`` + 16 ``clk``
     - 3 ``cfg_clk`` + 9 ``clk``
     - 30.22 ns
     - 28.8 ns
   * - core status to the register file (age bound)
     - 6 ``cfg_clk`` + 7 ``clk``
     - 6 ``cfg_clk`` + 6 ``clk``
     - 30.22 ns
     - 29.6 ns
   * - CONTROL's reset value to the core, from the end of a configuration reset
     - 9 ``cfg_clk`` + 16 ``clk``
     - 9 ``cfg_clk`` + 16 ``clk``
     - 50.22 ns
     - 48.8 ns
   * - STATUS.core_ready, from the end of a configuration reset
     - 9 ``cfg_clk`` + 14 ``clk``
     - 9 ``cfg_clk`` + 14 ``clk``
     - 48.44 ns
     - 47.2 ns
   * - STATUS.core_ready, from the end of a core reset
     - 13 ``cfg_clk`` + 14 ``clk``
     - 13 ``cfg_clk`` + 14 ``clk``
     - 64.44 ns
     - 63.2 ns

The sums allow each synchronizer to resolve a change one cycle late, because
the paths between the clocks are constrained to one ``clk`` period. A count
that changes just after a status copy has left waits for that copy (3
``cfg_clk`` cycles plus 1 ``clk`` cycle), its acknowledge (4 ``clk`` cycles)
and the next copy (3 ``cfg_clk`` cycles plus 1 ``clk`` cycle). A write that
just misses a copy of CONTROL waits for that copy and the next (4 ``clk``
cycles each) and for the acknowledge between them (3 ``cfg_clk`` cycles plus 1
``clk`` cycle). Both bounds therefore hold at any ratio of the two clocks, and
the age bound leaves one ``clk`` cycle over its sum.

The three reset rows count from the rise of the reset pin, for a reset of any
length from two cycles on. The shortest reset gives the sums, because the side
in reset holds the link reset until the other side has acknowledged its start.
A reset pin reaches the first register behind its synchronizer in 4 cycles of
its clock. After a two-cycle configuration reset, the configuration side's hold
therefore falls at most 5 ``cfg_clk`` plus 7 ``clk`` cycles after the pin rises
(4 ``cfg_clk`` from the pin's fall, 6 ``clk`` to the core's acknowledge and 3
``cfg_clk`` plus 1 ``clk`` back, less the two cycles of the reset). The core
then leaves its link reset (4 ``clk`` cycles), the register file leaves its own
(3 ``cfg_clk`` plus 1 ``clk`` cycle), and CONTROL is sent (1 ``cfg_clk`` cycle)
and taken (4 ``clk`` cycles). The core resends its status 2 ``clk`` cycles after
its acknowledge falls, and the copy sets core_ready 3 ``cfg_clk`` plus 1
``clk`` cycle later, but not before the ``cfg_clk`` cycle after the register
file has left its link reset, so at most 4 ``cfg_clk`` plus 7 ``clk`` cycles
after the hold falls. After a two-cycle core reset, the core's hold falls at
most 5 ``cfg_clk`` plus 7 ``clk`` cycles after the pin rises, the register file
leaves its link reset 4 ``cfg_clk`` plus 1 ``clk`` cycle later and sends CONTROL
(1 ``cfg_clk`` cycle), the core takes it (4 ``clk`` cycles), and its first
status copy leaves a cycle later and sets core_ready 3 ``cfg_clk`` plus 1
``clk`` cycle after that.

SATURATION_COUNT (added in release 1.1) counts the rays of forward projection
whose ratio is clipped: the ratio's saturation at 0xFFFF (see Forward
projection) changes it. In the reference model's terms, the shift
p - 4 - k (p the exponent of S) is 0 or less, or the rounded product shifted
down by it exceeds 0xFFFF; either way the ratio becomes 0xFFFF. A ray with S = 0 or count 0 (ratio 0) is not counted, nor is a ray whose
rounded ratio is exactly 0xFFFF. The core counts a ray in the ``clk`` cycle in
which its ratio leaves the ratio unit, which is before the ratio is written to
the ratio copies; a ray whose ratio has not left the ratio unit when a core reset
starts is not counted. The count holds at 0xFFFF, restarts from 0 at a core
reset, and, like ERROR_COUNT, is read again from the core after a configuration
reset. Software can use it to choose count_scale: a clipped ratio biases the
update and shows nowhere else at the ports.

Commands
~~~~~~~~

If both command bits are pending, the unload runs first, then the load. A write
of 1 to a bit that is already pending changes nothing. A write of 1 in the
``cfg_clk`` cycle in which the bit's command completes changes nothing, as for a
pending bit. When a command is done,
its COMMAND bit clears and STATUS.done is set.

A command written while the core is in reset, or not yet ready after a reset,
is refused: its bit stays 0 and STATUS.command_abort is set.

Resets
------

Each reset is active low and may be asserted at any time for at least two
cycles of its own clock. The edges below are rising edges of the reset's own
clock, counted from the first after the pin falls (edge 1), for a pin that meets
the synchronizer's setup time. A pin that changes within that window can be seen
one edge later.

The reset acts on the domain's logic from edge 3 to the second edge after the
pin rises. From edge 2 until then, ``mat_ready``, ``sl_in_ready`` and
``sl_out_valid`` (core reset) or ``cfg_ack`` (configuration reset) are low, so no
port of the domain takes a transfer while the reset acts. A beat taken at edge 1
or 2 belongs to the work that the reset aborts. A register write acknowledged at
edge 2 takes effect in the register file, which the reset then clears, but the
copy of CONTROL or the command that it sent can still reach the core. That
CONTROL value then holds at the core until CONTROL's reset value follows, and
that command is dropped unless the core has started its transfer, which then
completes unreported (section Configuration reset alone). A request first
sampled at edge 2 takes effect in the register file until the reset acts at edge
3, so ``stat_busy`` and ``stat_irq`` can show it for that cycle, and its CONTROL
copy can reach the core as for a write acknowledged at edge 2. A register request
without an acknowledge by edge 2 is sampled again from the third edge after the
pin rises, and acknowledged then.

Core reset (``rst_n``) alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The subset in flight is aborted, and the image banks and ratio copies keep their
contents, with the voxel updates that were written before the reset. A running
load or unload is cancelled: the register file clears its COMMAND bit and sets
STATUS.command_abort, and software must restart the DMA and write the command
again. STATUS.core_abort is set if the register file sees the reset while
core_ready is 1, so a core reset during power-up, or one that starts before
core_ready is back after a configuration reset, leaves it clear. ERROR_COUNT,
SUBSET_COUNT and SATURATION_COUNT (release 1.1) restart from 0.

A format error or a command's completion that the core records less than the
age bound before the reset can be lost from STATUS, because the status copy
that carries it is dropped once the register file sees the reset. A lost
completion leaves STATUS.command_abort set in its place.

After the reset, ``mat_ready`` stays low until the core has a fresh copy of
CONTROL. The engine then takes stream beats and drops them, with no memory or
updater activity, up to the first beat with ``mat_subset_first``, which starts a
subset as usual. A beat with ``mat_subset_first`` in the first cycle of
``mat_ready`` is processed.

Configuration reset (``cfg_rst_n``) alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file returns to its reset values (count_scale 0, no command, flags
clear), and the core runs on: the subset in flight completes with its own count
scale. A subset whose first beat is taken before CONTROL's reset value reaches
the core (section Register port gives the bound) keeps the old count scale.

A load or unload that the core has started completes, although its completion
is not reported: it neither completes a command written after the reset nor sets
STATUS.done. A command whose transfer the core has not started is dropped. A
transfer has started at the latest when ``sl_in_ready`` or ``sl_out_valid``
rises.

The core resends its counts, so ERROR_COUNT, SUBSET_COUNT and SATURATION_COUNT
(release 1.1) read the core's values again after the reset. Until
STATUS.core_ready is 1 again, the three counts read 0. The counts and core_ready
arrive in one copy, and from then on the counts follow the core within the age
bound above. The resent counts set no flag. The core keeps each error it counts
until a status copy that carries it has been taken, and a copy is not taken at
an edge at which the reset acts. An error counted during the reset, or before it
and carried by no copy that the register file took before the reset, therefore
sets STATUS.format_error after the reset. An error whose copy was taken within
the age bound before the reset can set the flag again after it.

Both halves of each crossing between the domains leave reset together, so a
reset of one side neither repeats nor loses a register write: a write
acknowledged after both resets have ended reaches the core.

Test pins
---------

``test_mode`` high selects the raw reset pins for the internal resets, so scan
controls them. ``scan_en`` high shifts every chain and opens every clock gate.
In functional use both are low. ``scan_out`` is tied low in the RTL and is driven
by the chains after scan insertion.
