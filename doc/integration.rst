Riser-PRX integration notes
===========================

Riser-PRX is delivered as a hard macro at five levels. ``riser_prx`` has one
correlator lane and 16 channels, and ``riser_prx32`` two lanes and 32
channels. Three levels are functional ECOs on a released layout, each with
the same cell name, outline and pins as its base: ``riser_prx32_eco1`` on
``riser_prx32``, ``riser_prx_eco1`` on ``riser_prx``, and ``riser_prx32_eco2``
on ``riser_prx32_eco1``. ``riser_prx``, ``riser_prx32`` and
``riser_prx32_eco1`` are the released levels, and ``riser_prx_eco1`` and
``riser_prx32_eco2`` the fixed levels. The chip carries one instance of one of
them, placed with the down-converter and ADC front end to its west and the
payload processor to its south. These notes give what the chip team needs
beyond the interface specification (Riser-PRX interface). The sections below
describe ``riser_prx``, and the last three give what differs at
``riser_prx32``, at ``riser_prx32_eco1`` and at the fixed levels.

Views
-----

``make views`` builds the hand-off views from a clean checkout, gathers them
in ``build/riser_prx/views/`` and checks them there (``make views-check``).
The views are generated files and are never committed.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/riser_prx/views/``
     - step that writes it
     - contents
   * - layout
     - ``riser_prx.gds``
     - GDS merge and fill (``make final``)
     - cells, SRAMs, filler cells and density fill under the top cell
       ``riser_prx``. TopMetal2 is empty, and Metal1 to Metal4 are empty
       inside the keep-out.
   * - abstract
     - ``riser_prx.lef``
     - abstract (``make final``)
     - the outline, the signal pins on Metal3 (west) and Metal2 (south),
       ``VDD`` and ``VSS`` on the TopMetal1 straps, and obstructions over the
       whole outline on Metal5 and TopMetal1 and over all but the keep-out
       on Metal1 to Metal4
   * - timing, func
     - ``riser_prx_slow.lib``, ``riser_prx_typ.lib``, ``riser_prx_fast.lib``
     - timing views (``make final``)
     - setup and hold arcs at every input and clock-to-output arcs at every
       output, against ``clk_core`` or ``clk_fabric``. Each is written in a
       session of its own corner from the func constraints without the
       driving cell, so that the chip adds its own.
   * - timing, scan_shift
     - ``riser_prx_scan_shift_slow.lib``, ``riser_prx_scan_shift_fast.lib``
     - timing views (``make final``)
     - the same arcs in the scan_shift mode, at the slow and fast corners,
       each written in a session of its own corner from the scan_shift
       constraints without the driving cell. The libraries are named
       ``riser_prx_scan_shift_slow`` and ``riser_prx_scan_shift_fast``, and
       their cell is ``riser_prx``, as in the func models.
   * - netlist
     - ``riser_prx.v``
     - final (``make final``)
     - scan inserted, with the eight chains stitched, without filler cells
   * - parasitics
     - ``riser_prx_slow.spef``, ``riser_prx_typ.spef``, ``riser_prx_fast.spef``
     - final (``make final``)
     - the flow's extraction, with capacitance scaled by 1.12, 1.0 and 0.88,
       without the density fill (its cost is given in the specification, Fill)
   * - constraints
     - ``riser_prx_func.sdc``, ``riser_prx_scan_shift.sdc``
     - stand-alone constraints (``make views``)
     - one file a mode, which sources no other file. The port budgets count
       from the clock pin of a named register, the one nearest the mean
       arrival of its clock at every corner on this layout. The first line
       names the commit of the layout, and a comment gives the mean arrivals.

The SRAM figures in these views come from the kit's Liberty files, which give
slow, typical and fast corners for every macro used.

The check reads each view as the chip would. The abstract must have the
frozen size, every port of the interface specification on its edge and layer
with its direction, ``VDD`` and ``VSS`` on TopMetal1, an obstruction on each
of Metal1 to Metal5 and TopMetal1, and nothing on Metal1 to Metal4 inside the
keep-out. The GDS must have one top cell ``riser_prx`` within the outline,
nothing on TopMetal2, and nothing on Metal1 to Metal4 inside the keep-out.
Each constraint file must source nothing and read in OpenSTA against the
netlist with no warning or error. Each scan_shift model must read in
OpenSTA with no warning, under its own library name, with the netlist's
ports and directions. It must have setup and hold arcs at every
``scan_in`` and clock-to-output arcs at every ``scan_out``, all on the
clock of that port's chain. Its chain and reset arcs must also equal the
block's own timing in the scan_shift mode at that corner, within 0.01 ns
for setup and hold and 0.05 ns for clock to output. ``make
views-check-broken`` damages copies of the four views, one fault each (size,
keep-out obstruction, supply layer, pin edge and pin layer in the abstract;
a TopMetal2 shape and a keep-out shape in the GDS; a sourced file and a
missing reference register in the constraints; a ``scan_out`` pin without
its arcs, and the func model in place of the scan_shift one), and passes
only when each check fails on its own fault.

The timing models' setup and hold arcs include the block's 5% on-chip
variation. Their clock-to-output arcs do not, because the chip's own cell
derate applies to them. ``make views-compare`` prints a few arcs of each
func model beside the block's own timing at the same corner (run record
Hand-off views).

A chip times its scan shift through the block with the scan_shift models,
the slow one for setup and the fast one for hold, and its functional mode
with the func models. Both sets name the same cell, so each mode and
corner of the chip reads one of them. The scan_shift models are written
with ``scan_en`` and ``test_mode`` at 1. The chains' ports are timed
against their own clock (table in Scan), and the reset pins reach every
flop of their domain through the synchronizer bypass. The chip must hold ``scan_en`` and ``test_mode`` at 1 in its own
shift constraints and give the ports the shift budgets of Port budgets. At
the functional and scan ports the two sets differ by under 1 ps, because the
models keep the arcs through the scan multiplexers in both modes. They
differ at the resets, whose recovery arc at ``rst_core_n`` is 5.196 ns in
scan_shift against -0.502 ns in func at the slow corner (run record
Hand-off views, Scan shift timing models).

Outline, pins and keep-out
--------------------------

The die is 1,757.98 x 1,255.70 um (1.4 : 1). Signal pins lie on two edges
only, on the layers below. Nothing is on the north or east edges.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - west
     - Metal3
     - ``clk_core``, ``rst_core_n``, ``fe_sample_valid``,
       ``fe_sample_data[15:0]``, ``fe_agc_gain[5:0]``
   * - south
     - Metal2
     - ``clk_fabric``, ``rst_fabric_n``, ``cmd_valid``, ``cmd_ready``,
       ``cmd_data[31:0]``, ``res_valid``, ``res_ready``, ``res_data[31:0]``,
       ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
   * - whole block, north to south
     - TopMetal1
     - ``VDD``, ``VSS`` straps

The north-east square of 313.93 um holds no cells and no shapes on Metal1 to
Metal4, for the die's process and radiation monitor. The chip may place the
monitor there and route it on Metal1 to Metal4 inside the square. The
block's Metal5 and TopMetal1 straps and fill run over the square as over
the rest of the outline, so only TopMetal2 is free to the chip there.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are reached on TopMetal1 straps (3.2 um wide, 75.6 um
pitch) that run north to south over the whole block and are its supply
pins. The chip's grid joins them from TopMetal2, which the block leaves
free.

The requirement of 3% static drop applies to each rail over the whole
supply path, from the chip's supply pads to the cells. In a hierarchy the
drops of the levels add, so the 3% is shared between them. The block takes
0.5% (6 mV at 1.2 V) as its own budget, measured from its TopMetal1 pins,
and leaves 2.5% (30 mV) to the chip's grid and package. The block's
measured drop is 0.050% (0.596 mV) at 9.63 mW of workload power (run of
``511324a``), well inside its share.

Fill and density
----------------

The block is filled on Activ, Metal1 to Metal5 and TopMetal1 (see the
specification, Fill), and the kit's density rules hold on those layers
inside the outline, so the chip's fill must leave them alone there. The
Metal1 to Metal4 fill stays out of the keep-out square. TopMetal2 is empty,
and the chip's fill and grid on it must bring its density to the kit's
minimum of 25%.

Clocks
------

``clk_core`` (140 MHz, 7.142 ns) and ``clk_fabric`` (50 MHz, 20 ns) are
asynchronous, and every crossing between them is inside the block. Both run
at 25 MHz (40 ns) in scan shift. Each clock has its own tree from its pin.
At the slow corner ``clk_core`` reaches its registers and SRAM clock pins
1.649 to 2.006 ns after its pin, with a mean of 1.876 ns at the port
registers, and ``clk_fabric`` reaches its port registers after 0.922 ns on
average (run of ``511324a``, run record Closure sign-off). The port budgets
below count from the mean arrival of each clock at its port registers, so
the chip balances its clock to the block's pin against that mean arrival.
The stand-alone constraints name the register whose clock arrival stands for
it, with the mean arrivals in a comment (see Views).

Port budgets
------------

A budget is the external delay that the block allows at its pin, measured
from the mean clock arrival at the port registers. Minimum delays are 0 ns
throughout.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func
     - scan_shift
   * - ``fe_sample_valid``, ``fe_sample_data`` (in)
     - ``clk_core``
     - 2.9 ns
     - 2.9 ns
   * - ``fe_agc_gain`` (out)
     - ``clk_core``
     - 3.2 ns
     - 3.2 ns
   * - ``cmd_valid``, ``cmd_data``, ``res_ready`` (in)
     - ``clk_fabric``
     - 10 ns
     - 10 ns
   * - ``cmd_ready``, ``res_valid``, ``res_data`` (out)
     - ``clk_fabric``
     - 10 ns
     - 10 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk_core``
     - 1.8 ns
     - 10 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_fabric``
     - 5 ns
     - 10 ns

``rst_core_n`` and ``rst_fabric_n`` are asynchronous and have no budget
against a clock edge. At the fixed levels ``rst_core_n`` also has a
combinational arc to ``cmd_ready``, bound to 16.0 ns (Fixed levels
riser_prx_eco1 and riser_prx32_eco2).

Resets
------

Both resets are asserted asynchronously and released inside the block
through two-flop synchronizers, so the chip needs no synchronizer of its
own. Either reset can be asserted alone.

A core reset clears every core register, stops every channel, clears the
peak list and the timestamp, ends a search and leaves the contents of every
SRAM undefined. The processor must load all 256 spectrum words after each
core reset before it starts a search. Until then SEARCH_START is answered
with event code 4 and STATUS bit 1 reads 0 (see the interface
specification).

A fabric reset clears the fabric side of both FIFOs and the port registers.
The core keeps running: channels go on tracking and the peak list is kept,
but records produced while the link is down are dropped and counted.

While either reset is in effect ``cmd_ready`` and ``res_valid`` are low,
both FIFOs are empty, and words in them are lost. At the released levels,
after ``rst_core_n`` falls they go low only at the third ``clk_fabric`` edge,
and the command port accepts up to three words in that window, a known
deviation (interface specification, Resets). At the fixed levels
``cmd_ready`` falls within 16 ns of the fall of ``rst_core_n``, and no word is
taken at an edge 16 ns or more after the fall (Fixed levels riser_prx_eco1
and riser_prx32_eco2). At
every level, when both domains are out of reset, the first result is a reset
event that names the resets seen and, at the released levels, the command
words lost in the window.

Scan
----

``test_mode`` must be 1 whenever scan is used and 0 in functional
operation. It bypasses the reset synchronizers, so the reset pins reach the
flops directly. ``scan_en`` selects shift and opens every clock gate. Both
are 0 in the func mode's constraints.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 6
     - ``clk_core``
     - 708 or 707
   * - 7
     - ``clk_fabric``
     - 380

No chain mixes clocks or inverts. The SRAMs are not in the chains, and their
contents are undefined after a scan test, as after a core reset. The chains
are stitched by location after placement, so the netlist of the views is
the one to generate patterns from.

SRAM test pins
--------------

The six SRAMs are the kit's macros with built-in self-test ports. Their
BIST pins (``A_BIST_*`` and ``B_BIST_*``) are tied low inside the block, so
the BIST path is unused, and ``A_DLY`` and ``B_DLY`` are tied high as the
macros' datasheet asks. The block has no memory test port, so the SRAMs are
tested only through the functional ports.

Not in the views or not run
---------------------------

* No ATPG patterns exist, and no capture-mode scan simulation was run. Only
  scan shift through every chain is simulated.
* The scan_shift models are written at the slow and fast corners only, and
  no model or constraint file covers capture mode.
* The density fill is in the GDS but not in the routed database, so the
  SPEF and the signed-off timing leave out its capacitance (see the
  specification, Fill, for the measured effect).
* TopMetal2 density and the chip's part of the supply drop are the chip's.

Derivative riser_prx32
----------------------

``riser_prx32`` is the same design built with two correlator lanes under its
own top name. It has 32 channels and seven SRAMs. Its ports, pin edges and
layers, clocks, modes, port budgets, resets, scan ports, fill and SRAM test
pins are those of ``riser_prx`` described above. The figures below come from
the closure run of commit ``cd1c0fc`` (run record Closure sign-off of both
levels) unless another run is named.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 1,900.22 x 1,357.30 um (1.4 : 1, 2.579 mm2), frozen with the
derivative's RTL. The north-east keep-out square is 339.32 um, with the same
rules as at ``riser_prx``. The 113 signal pins are those of the table in
Outline, pins and keep-out, on the same edges and layers.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - placed span (um)
   * - west
     - Metal3
     - 25, ``clk_core``, ``rst_core_n`` and the front-end ports
     - y = 459.06 to 601.02
   * - south
     - Metal2
     - 88, the fabric clock and reset, both streams and the scan ports
     - x = 428.64 to 917.28
   * - whole block, north to south
     - TopMetal1
     - ``VDD``, ``VSS`` straps
     -

Macros
~~~~~~

The seven SRAMs stand as below (lower-left corner, orientation as in the
specification, Derivative riser_prx32). The two lane memories lie under
``u_spectrum`` with their pins facing each other across the lane channel.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - orientation
     - lower-left corner (um)
   * - ``u_acq.u_bank_a.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - R0
     - 4.32, 1,213.38
   * - ``u_acq.u_bank_b.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - R0
     - 727.20, 1,213.38
   * - ``u_acq.u_surface.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - MX
     - 120.00, 812.70
   * - ``u_acq.u_spectrum.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - MX
     - 1,011.84, 812.70
   * - ``u_capture.u_ring.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - R0
     - 120.00, 608.58
   * - ``u_lane[0].u_corr.u_state.u_macro``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - R0
     - 1,011.84, 725.76
   * - ``u_lane[1].u_corr.u_state.u_macro``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - MX
     - 1,011.84, 7.56

Their BIST and delay pins are tied as at ``riser_prx`` (SRAM test pins).

Supplies and IR drop
~~~~~~~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are reached on 25 TopMetal1 straps each (3.2 um wide,
75.6 um pitch), north to south over the whole block, and TopMetal2 is left
free. The block's share of the 3% drop is again 0.5% (6 mV at 1.2 V),
measured from its TopMetal1 pins. The block's measured drop is 0.043% (0.516
mV) at 13.37 mW of workload power, well inside its share.

Views
~~~~~

``make DESIGN=riser_prx32 views`` builds the same set of views as for
``riser_prx`` (Views), named ``riser_prx32`` and gathered in
``build/riser_prx32/views/``: ``riser_prx32.gds``, ``riser_prx32.lef``,
``riser_prx32_slow.lib``, ``_typ.lib`` and ``_fast.lib``,
``riser_prx32_scan_shift_slow.lib`` and ``_scan_shift_fast.lib``,
``riser_prx32.v``, ``riser_prx32_slow.spef``, ``_typ.spef`` and
``_fast.spef``, and ``riser_prx32_func.sdc`` and
``riser_prx32_scan_shift.sdc``. The top cell is ``riser_prx32``. The same
checks read them. In the closure run, before the scan_shift models were
added, they passed as below. The scan_shift models passed their checks on
the release 1.2 layout (run record Hand-off views, Scan shift timing models).

.. code-block:: text

   ABSTRACT PASS: riser_prx32 1900.22 x 1357.3 um, 113 signal pins on their edges, 2 supply pins, keep-out 339.32 um free on Metal1 Metal2 Metal3 Metal4
   GDS PASS: top cell riser_prx32 within 1900.22 x 1357.3 um, nothing on TopMetal2, keep-out free on Metal1 Metal2 Metal3 Metal4
   SDC PASS: build/riser_prx32/views/riser_prx32_func.sdc reads alone against build/riser_prx32/views/riser_prx32.v, 2 clocks
   SDC PASS: build/riser_prx32/views/riser_prx32_scan_shift.sdc reads alone against build/riser_prx32/views/riser_prx32.v, 2 clocks

Clocks
~~~~~~

``clk_core`` (140 MHz) and ``clk_fabric`` (50 MHz) are those of ``riser_prx``
(Clocks). At the slow corner ``clk_core`` reaches its 6,238 sinks, 11 of them
SRAM clock pins, 1.769 to 2.143 ns after its pin (skew 0.374 ns), with a mean
of 2.021 ns at the port registers, and ``clk_fabric`` reaches its port
registers after 0.839 ns on average. The stand-alone constraints of the
closure layout count the port budgets from the clock pins of
``u_lane[0].u_corr.integ_pi_q[14]`` for ``clk_core`` (mean arrival 1.951, 1.220 and 0.802 ns at the slow, typical and
fast corners) and ``u_host.u_cmd_fifo.g_word[5].word_q[30]`` for
``clk_fabric`` (0.834, 0.521 and 0.342 ns). The chip balances its clocks to
the block's pins against these arrivals, as for ``riser_prx``.

Scan
~~~~

The eight chains hold 6,607 flops. No chain mixes clocks or inverts.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 6
     - ``clk_core``
     - 888 to 891
   * - 7
     - ``clk_fabric``
     - 380

The chains are stitched by location after placement, and the shift
simulation passes through all eight (``make scan-check``).

What differs for software
~~~~~~~~~~~~~~~~~~~~~~~~~

* Channels are numbered 0 to 31, and bit 4 of the channel number selects the
  lane. Command addresses and the channel fields of the records carry 0 to 31.
* STATUS bits 3:2 read 1 (0 at ``riser_prx``), so software tells the levels
  apart right after reset, without samples. ID is the same at both levels.
* Lane 1 passes over each batch 8 samples (547 core cycles) after lane 0. It
  applies its command entries, answers its read-backs and sends its records 8
  samples later than lane 0 would.
* While a channel is enabled, LOOP, TRACK and CODE0 to CODE7 are written only
  at batch phases 6, 7, 14 and 15, outside both lanes' passes (6 to 15 at
  ``riser_prx``).
* While a search runs, the host sends no command other than CHANNEL_READ in
  the window from 4 samples before to 56 samples after a block boundary, where
  the step's hand-off attempt reads and writes the busy table. The rule holds
  at both levels (interface specification, Shared resources).
* When many channels gain lock in one batch, the result stream carries up to
  80 words in each lane's pass, and the host must take them fast enough to
  lose no record (specification, Result path load). A stamp record that is
  dropped is not sent again.

Functional ECO riser_prx32_eco1
-------------------------------

``riser_prx32_eco1`` is ``riser_prx32`` after a functional ECO on its
released layout: refused lock stamps are owed and sent late (specification,
Functional ECO riser_prx32_eco1). The top cell is still ``riser_prx32``.
Figures come from the ECO's sign-off run named in the results by level (Riser-PRX results and open items).

What stays
~~~~~~~~~~

The abstract (LEF) is byte for byte that of ``riser_prx32``: the outline of
1,900.22 x 1,357.30 um, the keep-out, every pin's shape, edge and layer, the
supplies and the obstructions. The ports, clocks, modes, port budgets,
resets, scan ports and SRAM test pins are unchanged, so a chip that placed
``riser_prx32`` takes the ECO's GDS, netlist and views in its place without
any change to the floorplan, the power grid or the routing at the block's
edge. Static IR drop inside the block stays at 0.043%.

What is rebuilt
~~~~~~~~~~~~~~~

The GDS, the netlist, the SPEF and the Liberty models (func at three
corners, scan_shift at two) are rebuilt from the ECO's layout, which holds
1,611 cells more and 339 fewer. The chip's timing must read the new Liberty models and the new
netlist. Power on the sign-off workload rises from 13.37 to 13.79 mW. The
seven ``clk_core`` scan chains hold 908 flops each (888 to 891 before), and
the ``clk_fabric`` chain is unchanged, so test patterns must be generated
again.

What software must change
~~~~~~~~~~~~~~~~~~~~~~~~~

* STATUS bit 4 reads 1, so software can tell the ECO from ``riser_prx32``
  right after reset (STATUS 0x14 against 0x4).
* A stamp record with header bit 23 set is late. Bits 31:24 of its third
  word give its lateness ``K`` in batches, and the channel gained lock at
  sample count ``count - 16 K``. Its carrier frequency is that of the dump
  that sent it. Software that ignores bit 23 takes the lock as later than it
  was, by 4 to 192 batches.
* The drop count no longer counts a refused stamp that is still owed. It
  counts a stamp once it is lost: at its third late turn, a new lock, the
  channel's first dump after a start, a CHANNEL_STOP, or a change of
  ``TRACK.length``, which ends every owed stamp.
* A host that holds ``res_ready`` low still loses stamps held back for
  longer than three integration lengths (12 to 192 batches), and still loses
  symbols as before.

Fixed levels riser_prx_eco1 and riser_prx32_eco2
------------------------------------------------

``riser_prx_eco1`` is ``riser_prx`` and ``riser_prx32_eco2`` is
``riser_prx32_eco1`` after a functional ECO on the base level's released
layout (specification, Functional ECOs riser_prx_eco1 and riser_prx32_eco2).
A core reset closes the command port as it asserts, a seen core reset is
kept through a fabric reset, and the loop filter's arithmetic holds an
emitter at the reset settings. At ``riser_prx32_eco2`` a late stamp is also
taken only with room for its dump's symbol. The top cells stay ``riser_prx`` and ``riser_prx32``. Figures come
from each level's sign-off run named in the results by level (Riser-PRX
results and open items).

What stays
~~~~~~~~~~

Each level's abstract (LEF) equals its base level's, except for antenna
figures at ``scan_in[3]`` at ``riser_prx32_eco2``: the outline, the keep-out,
every pin's shape, edge and layer, the supplies and the obstructions. The
ports, clocks, modes, port budgets, scan ports and SRAM test pins are
unchanged, so a chip that placed the base level takes the fixed level's GDS,
netlist and views without any change to the floorplan, the power grid or
the routing at the block's edge.

What is rebuilt
~~~~~~~~~~~~~~~

The GDS, the netlist, the SPEF and the Liberty models (func at three
corners, scan_shift at two) are rebuilt from the ECO's layout, and the chip's
timing must read them. The ``clk_fabric`` chain (chain 7) now holds 378
flops, with the new flops of the core reset, and the ``clk_core`` chains
take each lane's new code-rate register, 708 or 709 flops a chain at
``riser_prx_eco1`` and 910 or 911 at ``riser_prx32_eco2``, so test patterns
must be generated again.

What differs for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

* The block has a combinational arc from ``rst_core_n`` to ``cmd_ready``. It
  is bound to 16.0 ns, the port's 10 ns output budget included, counted from
  the mean ``clk_core`` arrival at the port registers, and the chip must meet
  that bound from its reset source to the host's register that samples
  ``cmd_ready``.
* ``rst_core_n`` must stay low for at least 2 ns. A shorter pulse's outcome is
  not specified (interface specification, Core reset at riser_prx_eco1 and
  riser_prx32_eco2).
* No command word is taken at a ``clk_fabric`` edge 16 ns or more after
  ``rst_core_n`` falls, until ``cmd_ready`` rises with the reset event, and
  the event's lost-word field reads 0.
* ``cmd_ready`` and ``res_valid`` reopen at later ``clk_fabric`` edges after
  a core reset than at the released levels, as the interface specification's
  table in Core reset at riser_prx_eco1 and riser_prx32_eco2 gives.

What differs for software
~~~~~~~~~~~~~~~~~~~~~~~~~

* LOOP resets to 0x00008A97, which holds an emitter at the reset length of 16.
  Software that changes ``TRACK.length`` writes LOOP with the value that the
  interface specification gives for the new length (Registers, Loop
  settings). The released levels' loop does not hold an emitter at any one
  LOOP value over the lengths.
* After a core reset followed by a fabric reset before the port reopens, the
  reset event is 0x70030000. The released levels report 0x70020000 there.
