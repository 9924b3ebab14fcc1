Riser-PRX integration notes
===========================

``riser_prx`` is a hard macro for one instance in the receiver SoC, placed
with the down-converter and ADC front end to its west and the payload
processor to its south. These notes give what the chip team needs beyond the
interface specification (Riser-PRX interface).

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
   * - timing
     - ``riser_prx_slow.lib``, ``riser_prx_typ.lib``, ``riser_prx_fast.lib``
     - timing views (``make final``)
     - setup and hold arcs at every input and clock-to-output arcs at every
       output, against ``clk_core`` or ``clk_fabric``. Each is written in a
       session of its own corner from the func constraints without the
       driving cell, so that the chip adds its own.
   * - netlist
     - ``riser_prx.v``
     - final (``make final``)
     - scan inserted, with the eight chains stitched, without filler cells
   * - parasitics
     - ``riser_prx_slow.spef``, ``riser_prx_typ.spef``, ``riser_prx_fast.spef``
     - final (``make final``)
     - the flow's extraction, with capacitance scaled by 1.12, 1.0 and 0.88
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
netlist with no warning or error. ``make views-check-broken`` damages copies
of the three views, one fault each (size, keep-out obstruction, supply layer,
pin edge and pin layer in the abstract; a TopMetal2 shape and a keep-out
shape in the GDS; a sourced file and a missing reference register in the
constraints), and passes only when each check fails on its own fault.

The timing models' setup and hold arcs include the block's 5% on-chip
variation. Their clock-to-output arcs do not, because the chip's own cell
derate applies to them. ``make views-compare`` prints a few arcs of each
model beside the block's own timing at the same corner (run record Hand-off
views).

Outline and keep-out
--------------------

The die is 1,757.98 x 1,255.70 um (1.4 : 1). The north-east square of
313.93 um holds no cells and no shapes on Metal1 to Metal4, for the die's
process and radiation monitor. The block's Metal5 and TopMetal1 straps and
fill run over the square as over the rest of the outline, so only TopMetal2
is free to the chip there.
Pins lie on the west edge (``clk_core``, ``rst_core_n``, ``fe_sample_*``,
``fe_agc_gain``) and on the south edge (everything else). Nothing is on the
north or east edges.

The block is filled on Activ, Metal1 to Metal5 and TopMetal1 (see the
specification, Fill), so the chip's fill must leave those layers inside the
outline alone. TopMetal2 is empty, and the chip's fill and grid on it must
bring its density to the kit's minimum of 25%. The Metal1 to Metal4 fill
also stays out of the keep-out square.

Supplies
--------

``VDD`` and ``VSS`` are reached on TopMetal1 straps that run north to south
over the whole block, which are its supply pins. The chip's grid joins them
from TopMetal2, which the block leaves free. The block's static drop, fed at
those straps, is given in the README. The 3% limit of the requirements
belongs wholly to this level, so the chip's own grid drop adds to it.

Clocks and resets
-----------------

``clk_core`` (140 MHz) and ``clk_fabric`` (50 MHz) are asynchronous. Both run
at 25 MHz in scan shift. The insertion delay of ``clk_core`` is about 1.4 to
1.8 ns at the slow corner, and the port budgets are counted from the mean
arrival at the port registers, so the chip balances its clock to the block's
pin against that arrival. The stand-alone constraints name the register that
stands for it (see Views). Both resets are asserted asynchronously and are
released inside the block through two-flop synchronizers. ``test_mode`` must
be 1 whenever ``scan_en`` is used, and 0 in functional operation.

A core reset leaves the contents of every SRAM undefined. The processor must
therefore load all 256 spectrum words after each core reset before it starts
a search; until then SEARCH_START is answered with event code 4, and STATUS
bit 1 reads 0 (see the interface specification).

Scan
----

Eight chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 on
``clk_core`` (708 or 707 flops) and chain 7 on ``clk_fabric`` (380 flops).
No chain mixes clocks or inverts. The SRAMs are not in the chains, and their
contents are undefined after a scan test, as after a core reset.
