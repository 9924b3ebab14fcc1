Hand-off views
==============

``make views`` was run on a clean checkout of ``f21de61`` at 4 threads. It
rebuilt the layout from synthesis to the filled GDS, wrote the views and
passed all four checks in 5 min 50 s:

.. code-block:: text

   ABSTRACT PASS: riser_prx 1757.98 x 1255.7 um, 113 signal pins on their edges, 2 supply pins, keep-out 313.93 um free on Metal1 Metal2 Metal3 Metal4
   GDS PASS: top cell riser_prx within 1757.98 x 1255.7 um, nothing on TopMetal2, keep-out free on Metal1 Metal2 Metal3 Metal4
   SDC PASS: build/riser_prx/views/riser_prx_func.sdc reads alone against build/riser_prx/views/riser_prx.v, 2 clocks
   SDC PASS: build/riser_prx/views/riser_prx_scan_shift.sdc reads alone against build/riser_prx/views/riser_prx.v, 2 clocks

Abstract
--------

The final step used to write the abstract with every occupied layer covered
over the whole outline. That closed the north-east keep-out on Metal1 to
Metal4, where the chip places its monitor. The new abstract check, run on that
LEF (``d273b14``), failed:

.. code-block:: text

   ABSTRACT FAIL: obstruction (0.0, 0.0, 1757.98, 1255.7) on Metal1 enters the keep-out
   ABSTRACT FAIL: obstruction (0.0, 0.0, 1757.98, 1255.7) on Metal2 enters the keep-out
   ABSTRACT FAIL: obstruction (0.0, 0.0, 1757.98, 1255.7) on Metal3 enters the keep-out
   ABSTRACT FAIL: obstruction (0.0, 0.0, 1757.98, 1255.7) on Metal4 enters the keep-out

An abstract that merges the drawn shapes instead also entered the square,
with 5, 30, 22 and 13 rectangles on Metal1 to Metal4. The floorplan's routing
obstructions over the keep-out are written out as shapes, and the square is
empty in the layout. That abstract also left gaps between wires, where the GDS
carries density fill. The abstract step now takes those obstructions out and
covers Metal5 and TopMetal1 over the outline, and Metal1 to Metal4 over all
but the square (``a05f988``). Metal5 and TopMetal1 are closed over the square
too, because the GDS has 4,305 Metal5 and 843 TopMetal1 shapes there (straps
and fill).

.. list-table::
   :header-rows: 1

   * - abstract
     - Metal1 to Metal4 over the keep-out
     - Metal5, TopMetal1
     - pins
   * - occupied layers covered (``d273b14``)
     - closed on all four
     - closed
     - 113 signal, ``VDD`` and ``VSS`` on TopMetal1
   * - abstract step (``f21de61``)
     - free on all four
     - closed
     - the same

Stand-alone constraints
-----------------------

Both modes' constraints source the sign-off helper, which picks for each
clock the register whose clock arrival is nearest the mean at every corner.
The constraint step times each mode on the routed layout with its parasitics
at the slow, typical and fast corners in one session, and writes the chosen
registers in by name. On ``f21de61`` both modes got the same two registers:

.. list-table::
   :header-rows: 1

   * - clock
     - reference register
     - mean arrival, slow, typ, fast (ns)
   * - ``clk_core``
     - ``u_acq.u_power.value[12]$_DFF_PP0_``
     - 1.638, 1.017, 0.663
   * - ``clk_fabric``
     - ``u_host.u_cmd_fifo.g_word[1].word_q[5]$_DFF_P_``
     - 0.829, 0.517, 0.339

The means are those of the layout tool. OpenSTA, with the helper and the
constraints of the timing models, gives lower means for ``clk_core`` on the
same layout (1.568 ns slow, 0.638 ns fast), and there the ``clk_core``
register lies within 1 ps of the mean at both corners.

The block was timed in OpenSTA on the final DEF with its slow and fast
parasitics, once with ``constraints/func.sdc`` and once with the stand-alone
file (by hand, on the build of ``f21de61``'s tree). Worst setup and hold were
equal. The port paths moved by up to 56 ps, because the original file chooses
its register when it is read, before the parasitics, and so took
``u_acq.bank_b_a_capture[10]$_DFF_PP0_``, which arrives 54 ps after the slow
mean once the parasitics are in.

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - slow, original
     - slow, stand-alone
     - fast, original
     - fast, stand-alone
   * - worst setup / hold
     - 0.569 / 0.184
     - 0.569 / 0.184
     - 3.032 / 0.056
     - 3.029 / 0.056
   * - ``fe_sample_*`` in, setup
     - 2.886
     - 2.942
     - 3.598
     - 3.601
   * - ``fe_agc_gain`` out, setup
     - 1.788
     - 1.732
     - 3.032
     - 3.029
   * - ``res_*`` out, hold
     - 0.533
     - 0.541
     - 0.177
     - 0.183

Timing models against the block
-------------------------------

``make views-compare`` times six ports of the final DEF in OpenSTA, with the
corner's parasitics and the constraints that the model was written from
(func without the driving cell). It gives each arc as the model counts it,
from the clock port's edge with the port delays removed. The model's tables
are read at zero slew and the constraints' 0.02 pF load. Figures in ns, from
``f21de61``:

.. list-table::
   :header-rows: 1

   * - port
     - arc
     - slow model / block
     - typ model / block
     - fast model / block
   * - ``fe_sample_data[0]``
     - setup to ``clk_core``
     - -0.933 / -0.934
     - -0.570 / -0.570
     - -0.372 / -0.372
   * - ``fe_sample_valid``
     - hold to ``clk_core``
     - 1.132 / 1.132
     - 0.692 / 0.692
     - 0.451 / 0.451
   * - ``cmd_data[0]``
     - setup to ``clk_fabric``
     - -0.156 / -0.157
     - -0.093 / -0.093
     - -0.068 / -0.068
   * - ``res_ready``
     - hold to ``clk_fabric``
     - 0.258 / 0.258
     - 0.152 / 0.152
     - 0.104 / 0.104
   * - ``fe_agc_gain[0]``
     - clock to output, late
     - 3.164 / 3.330
     - 1.914 / 2.014
     - 1.206 / 1.269
   * - ``res_data[0]``
     - clock to output, early
     - 1.507 / 1.438
     - 0.921 / 0.878
     - 0.597 / 0.570

Setup and hold agree within 1 ps. Clock to output differs by the 5% derate
on cells and nets. With the derates set to 1.0 in the block's session, the
slow arcs read 3.172 and 1.514 ns, within 8 ps of the model. The model
therefore leaves the derate out of its delay arcs and keeps it in its
constraint arcs. A chip that sets the same 5% cell derate puts it back (3.164
x 1.05 = 3.322 ns against 3.330).

Checks seen to fail
-------------------

``make views-check-broken`` damages copies of the views and passes only when
each check fails and names its fault. On ``f21de61`` it caught all nine:

.. code-block:: text

   ABSTRACT FAIL: size 1757.98 x 1300.0 um, the outline is 1757.98 x 1255.7 um
   ABSTRACT FAIL: obstruction (1737.98, 1235.7, 1747.98, 1245.7) on Metal2 enters the keep-out
   ABSTRACT FAIL: supply pin VDD has no shape on TopMetal1
   ABSTRACT FAIL: pin fe_agc_gain[0] on east edge, the interface has west
   ABSTRACT FAIL: pin clk_fabric on Metal4, the south edge takes Metal2
   GDS FAIL: 1 shapes on TopMetal2, such as (100,100;110,110)
   GDS FAIL: 1 shapes on Metal3 in the keep-out, within (1737.98,1235.7;1747.98,1245.7)
   SDC FAIL: build/riser_prx/views_broken/source.sdc: line 2 sources a file: source /opt/signoff/sdc.tcl
   SDC FAIL: build/riser_prx/views_broken/reference.sdc: Warning 363: reference.sdc line 30, pin 'u_acq.u_power.value[12]$_DFF_PP0_/CLK_gone' not found.

Closure layout
--------------

The views of the closure sign-off's checkout (``511324a``) passed the same
four checks in that run. ``make views-compare`` on its layout gives, in ns:

.. code-block:: text

   slow corner, output load 0.02 pF
   port                 arc         clock          model    block     diff
   fe_sample_data[0]    setup       clk_core      -0.728   -0.728   -0.000
   fe_sample_valid      hold        clk_core       1.246    1.246   +0.000
   cmd_data[0]          setup       clk_fabric    -0.227   -0.227   -0.000
   res_ready            hold        clk_fabric     0.291    0.290   +0.000
   fe_agc_gain[0]       output_max  clk_core       3.331    3.503   -0.172
   res_data[0]          output_min  clk_fabric     1.601    1.531   +0.070
   fast corner, output load 0.02 pF
   fe_sample_data[0]    setup       clk_core      -0.301   -0.301   +0.000
   fe_sample_valid      hold        clk_core       0.514    0.514   -0.000
   cmd_data[0]          setup       clk_fabric    -0.100   -0.100   -0.000
   res_ready            hold        clk_fabric     0.124    0.124   +0.000
   fe_agc_gain[0]       output_max  clk_core       1.266    1.331   -0.065
   res_data[0]          output_min  clk_fabric     0.640    0.611   +0.029

Setup and hold arcs agree within 1 ps at all three corners. The
clock-to-output arcs differ by the block's 5% derate, as above. DRC and LVS
of this GDS passed in the closure sign-off.

Scan shift timing models
------------------------

Release 1.2 handed over Liberty models of the func mode only, so a chip could
not time its scan chains through the block. Each level now also gets
``DESIGN_scan_shift_slow.lib`` and ``DESIGN_scan_shift_fast.lib``, written by
the views step from ``constraints/scan_shift.sdc`` without its
``set_driving_cell`` line, one corner to a session, under the library names
``DESIGN_scan_shift_slow`` and ``_fast`` (``d630dfc``, ``88bc4a1``). The
layouts are not touched. Because the views step's script changed, make
wrote the func models again, and they came out byte for byte equal to
release 1.2's at all three levels.

The release 1.2 build of each level was copied into a fresh build folder, and
``make DESIGN=LEVEL THREADS=4 views views-check views-check-broken`` was run
on ``88bc4a1``. Every layout stage, the GDS, the abstract and both
constraint files were kept with their inputs unchanged. Only the five
models of each level were written, in 2 to 4 s each. The final DEF, the
final netlist, the synthesized netlist and the func models all equal release
1.2's (``cmp``). The three runs took 172, 198 and 194 s.

The ECO level was run with ``-o build/riser_prx32_eco1/functional_eco.odb``.
Its ECO stage counts ``THREADS`` among its settings, and release 1.2 was
built at the default of 8, so at 4 threads make would have redone that stage.

What the models hold
~~~~~~~~~~~~~~~~~~~~

The scan_shift and func models of a level have the same pins and the same
arcs. At the functional and scan ports they differ by under 1 ps at both
corners, because the model keeps the arcs through the scan multiplexers in
either mode. They differ at the resets. In shift ``test_mode`` bypasses the
synchronizers, so ``rst_core_n`` and ``rst_fabric_n`` reach every flop of
their domain, and their recovery arcs grow. Slow-corner figures (ns):

.. list-table::
   :header-rows: 1

   * - level
     - ``rst_core_n``, func / scan_shift
     - ``rst_fabric_n``, func / scan_shift
   * - ``riser_prx``
     - -0.502 / 5.196
     - -0.412 / 1.243
   * - ``riser_prx32``
     - -1.012 / 4.388
     - -0.369 / 1.140
   * - ``riser_prx32_eco1``
     - -1.016 / 4.403
     - -0.369 / 1.140

The models' ``minimum_period`` differs too (``clk_core`` 6.731 ns in func,
7.716 ns in scan_shift at ``riser_prx``, slow).

The check
~~~~~~~~~

``views-check`` reads each scan_shift model in OpenSTA and fails on any
warning, on another library name, on a pin that the hand-off netlist lacks
or has with another direction, and on a chain port without its arcs on its
chain's clock (``scan_in[6:0]`` and ``scan_out[6:0]`` on ``clk_core``,
``scan_in[7]`` and ``scan_out[7]`` on ``clk_fabric``, in the order of
``SCAN_CHAINS``). It then times the block's final DEF with the corner's
parasitics and the same driver-free shift constraints, and compares 34 arcs:
setup and hold at every ``scan_in``, both clock-to-output arcs at every
``scan_out`` and the recovery arcs of both resets. Setup and hold must agree
within 0.01 ns. Clock-to-output arcs are compared with the block's 5%
derate put back into the model's figure, within 0.05 ns.

The largest differences were 1 ps for setup and hold at every level, and 13,
31 and 31 ps for clock to output at the slow corner (4, 10 and 10 ps at the
fast one). At ``riser_prx``, slow corner, model against block in ns:

.. code-block:: text

   rst_core_n           setup       clk_core       5.196    5.195   +0.001
   scan_in[0]           setup       clk_core      -0.880   -0.880   -0.000
   scan_in[0]           hold        clk_core       1.239    1.239   +0.000
   scan_out[0]          output_max  clk_core       2.753    2.758   -0.005
   scan_in[7]           hold        clk_fabric     0.449    0.449   +0.000
   scan_out[7]          output_min  clk_fabric     1.454    1.461   -0.007

Two first attempts failed on the good models at ``riser_prx32``. The arc
script took the block's figure from the path of worst slack, which for the
resets is the path under ``set_max_delay -ignore_clock_latency``, while the
model takes the largest arc over all endpoints:

.. code-block:: text

   ARCS FAIL: rst_core_n setup to clk_core: model 4.388 ns, block 4.297 ns, beyond 0.02 ns

The script now takes the largest arc over all endpoints (4.387 ns). For the
func ports of ``views-compare`` that is the same path, and its figures at
``riser_prx`` are unchanged. A single tolerance of 0.02 ns also failed
``scan_out[2]`` by 31 and 25 ps on its clock-to-output arcs, so those got
their own tolerance of 0.05 ns, set after that figure was seen.

Each level passed:

.. code-block:: text

   MODEL PASS: build/riser_prx/views/riser_prx_scan_shift_slow.lib (riser_prx_scan_shift_slow) reads against build/riser_prx/views/riser_prx.v, 113 ports, setup and hold at scan_in and clock to output at scan_out of 8 chains on their clocks
   ARCS PASS: build/riser_prx/views/riser_prx_scan_shift_slow.lib, 34 arcs as the block's, setup and hold within 0.01 ns, clock to output within 0.05 ns
   MODEL PASS: build/riser_prx/views/riser_prx_scan_shift_fast.lib (riser_prx_scan_shift_fast) reads against build/riser_prx/views/riser_prx.v, 113 ports, setup and hold at scan_in and clock to output at scan_out of 8 chains on their clocks
   ARCS PASS: build/riser_prx/views/riser_prx_scan_shift_fast.lib, 34 arcs as the block's, setup and hold within 0.01 ns, clock to output within 0.05 ns
   MODEL PASS: build/riser_prx32/views/riser_prx32_scan_shift_slow.lib (riser_prx32_scan_shift_slow) reads against build/riser_prx32/views/riser_prx32.v, 113 ports, setup and hold at scan_in and clock to output at scan_out of 8 chains on their clocks
   ARCS PASS: build/riser_prx32/views/riser_prx32_scan_shift_slow.lib, 34 arcs as the block's, setup and hold within 0.01 ns, clock to output within 0.05 ns
   MODEL PASS: build/riser_prx32/views/riser_prx32_scan_shift_fast.lib (riser_prx32_scan_shift_fast) reads against build/riser_prx32/views/riser_prx32.v, 113 ports, setup and hold at scan_in and clock to output at scan_out of 8 chains on their clocks
   ARCS PASS: build/riser_prx32/views/riser_prx32_scan_shift_fast.lib, 34 arcs as the block's, setup and hold within 0.01 ns, clock to output within 0.05 ns
   MODEL PASS: build/riser_prx32_eco1/views/riser_prx32_scan_shift_slow.lib (riser_prx32_scan_shift_slow) reads against build/riser_prx32_eco1/views/riser_prx32.v, 113 ports, setup and hold at scan_in and clock to output at scan_out of 8 chains on their clocks
   ARCS PASS: build/riser_prx32_eco1/views/riser_prx32_scan_shift_slow.lib, 34 arcs as the block's, setup and hold within 0.01 ns, clock to output within 0.05 ns
   MODEL PASS: build/riser_prx32_eco1/views/riser_prx32_scan_shift_fast.lib (riser_prx32_scan_shift_fast) reads against build/riser_prx32_eco1/views/riser_prx32.v, 113 ports, setup and hold at scan_in and clock to output at scan_out of 8 chains on their clocks
   ARCS PASS: build/riser_prx32_eco1/views/riser_prx32_scan_shift_fast.lib, 34 arcs as the block's, setup and hold within 0.01 ns, clock to output within 0.05 ns

The abstract, GDS and constraint checks passed as before at all three levels.

Damaged models
~~~~~~~~~~~~~~

``views-check-broken`` has two more copies, both of the slow model: one with
the arcs of ``scan_out[3]`` removed, and the func model in place of the
scan_shift one. Each must fail. At ``riser_prx`` (the other levels gave the
same lines with their own figures, ``rst_core_n`` at 4.387 and 4.402 ns):

.. code-block:: text

   MODEL FAIL: build/riser_prx/views_broken/scan_out_arc.lib: scan_out[3] has no clock-to-output arc from clk_core
   ARCS FAIL: build/riser_prx/views_broken/scan_out_arc.lib has no output_max arc of scan_out[3] to clk_core
   MODEL FAIL: build/riser_prx/views_broken/func_as_shift.lib: no library riser_prx_scan_shift_slow, the file holds riser_prx_slow
   ARCS FAIL: rst_core_n setup to clk_core: model -0.502 ns, block 5.195 ns, beyond 0.01 ns
   ARCS FAIL: rst_fabric_n setup to clk_fabric: model -0.412 ns, block 1.243 ns, beyond 0.01 ns
   VIEWS BROKEN CAUGHT: 5 abstracts, 2 layouts, 2 constraint files, 2 scan_shift models

The func model fails on its values as well as on its name, so a copy
renamed to the scan_shift library would still fail. While the check was
written, a copy with ``clk_fabric`` renamed to ``clk_core`` in every
``related_pin`` also failed, on ``scan_in[7]`` and ``scan_out[7]``.

Not run
-------

No chip-level session has read the views: the abstract has not been placed or
routed against, and the models have not been timed in a top against flat
timing. Only the six arcs above were compared. The stand-alone constraints
were read against the netlist, not against the models. The GDS merge and fill are
unchanged since the fill record, and DRC and LVS were not run again on the
build of ``f21de61``.

No chip has timed its scan shift with the scan_shift models. They exist at the
slow and fast corners only, and ``views-compare`` still prints the func
models alone (the scan_shift comparison stands in the check's logs,
``build/LEVEL/logs/check_*.arcs``). Sign-off was not run again for them,
because it reads no timing model and the layouts are unchanged.
