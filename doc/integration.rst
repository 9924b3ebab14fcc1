Riser-PRX integration notes
===========================

``riser_prx`` is a hard macro for one instance in the receiver SoC, placed
with the down-converter and ADC front end to its west and the payload
processor to its south. These notes give what the chip team needs beyond the
interface specification (Riser-PRX interface).

Views
-----

``make final`` builds every view from a clean checkout into
``build/riser_prx/final/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``riser_prx.gds``
     - cells, SRAMs, filler cells and density fill merged, top cell
       ``riser_prx`` (``riser_prx_merged.gds`` is the same without the
       density fill)
   * - abstract
     - ``riser_prx.lef``
     - pins, obstructions and the supply straps on TopMetal1
   * - timing
     - ``riser_prx_slow.lib``, ``riser_prx_typ.lib``, ``riser_prx_fast.lib``
     - written one corner a session, from the func constraints without a
       driving cell, so that the top adds its own
   * - netlist
     - ``riser_prx.v``
     - scan inserted, with the eight chains stitched
   * - parasitics
     - ``riser_prx_slow.spef``, ``riser_prx_typ.spef``, ``riser_prx_fast.spef``
     - the flow's extraction, for flat timing at the top, without the
       density fill (its cost is given in the specification, Fill)
   * - constraints
     - ``constraints/func.sdc``, ``constraints/scan_shift.sdc``
     - one file for each mode

The SRAM figures in these views come from the kit's Liberty files, which give
slow, typical and fast corners for every macro used.

Outline and keep-out
--------------------

The die is 1,757.98 x 1,255.70 um (1.4 : 1). The north-east square of
313.93 um holds no cells and no shapes on Metal1 to Metal4, for the die's
process and radiation monitor. The chip may route Metal5 and above over it.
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
pin against that arrival. Both resets are asserted asynchronously and are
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
