r24: the project's own checks on bad inputs
==========================================

Run r24 gives each check that the project writes a bad input that it must
reject. It ran on copies of the files that release run r23 built (commit
de3609d), with the scripts and fault files of commit d2eaf63, in a clone
and build folder of its own. Before it only ``scripts/signal_layers`` had a
record of failing (r09, Metal4 as the top layer).

Faults of the sign-off configuration
------------------------------------

Eighteen faults stand as ``[[fault]]`` entries in
``signoff/sopron_fwp.toml``, so the sign-off's faults item judges them in
every whole run. Each is planted in a copy of the project and its build,
and each command must pass on a clean copy first. ``signoff run
signoff/sopron_fwp.toml --only faults -j 4`` on r23's files gave:

::

    PASS  faults       18 of 18 items passed, 481 s

A whole build is over 3 GB, and the sign-off then copies only the built
files of over 1 MB that a fault names in its needs. The same run with a
3.2 GB file added to the build folder gave 18 of 18 again (478 s), with the
note that its copies lacked three large files that no fault names.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input (``tests/faults``)
     - Line printed
   * - check-flow
     - ``unconstrained_ring_out.patch``: ring_out without its output delays
     - ``unconstrained endpoints, first ring_out``
   * - check-flow
     - ``unmatched_sdc_name.patch``: a port pattern ``rpt_date*``
     - ``port 'rpt_date*' not found``
   * - check-flow
     - ``turn_macro.py``: u_bank_c0_p0 turned to R180
     - ``macro u_core.u_bank_c0_p0.u_macro has orientation R180``
   * - check-flow
     - ``drop_supply.py``: the first scan register's VDD unconnected
     - ``/VDD is unconnected``
   * - check_floorplan
     - ``turn_macro.py``
     - ``u_core.u_bank_c0_p0.u_macro has orientation R180, only R0 and MX are allowed``
   * - check_floorplan
     - ``move_outline.py``: the die 100 um east
     - ``die is 100 0 2540 2440 um``
   * - utilization
     - ``clear_core.py``: rows and core area removed
     - ``the database has no core area``
   * - utilization
     - ``shrink_core.py``: the core a tenth narrower (57.69%)
     - ``over the 52% target``
   * - scan_shift_sim
     - ``break_chain.py``: chain 2 cut at its 100th register
     - ``chain 2: FAIL``
   * - four_state_sim
     - ``unreset_rpt_valid.patch``: the rpt_valid register without reset
     - ``control output unknown``
   * - bench, check_frame_time
     - ``frame_cycles_low.patch``: FRAME_CYCLES one sixteenth low
     - ``check virus FRAME_CYCLES 1870 within 1975 to 2039: FAIL``
   * - pinout, document
     - ``pinout_swapped_sides.patch``: adc_shot and rst_n on swapped sides
     - ``adc_shot is on the south side, the interface specification puts it north``
   * - pinout, database
     - ``swapped_pads.tcl``: the pads of adc_ch0[0] and adc_ch0[1] swapped
     - ``in the database, u_pad_adc_ch0_0 in the pad script``
   * - port_skew
     - ``port_skew_tight_limit.patch``: a 200 ps limit
     - ``port_skew: slow FAIL``
   * - port_skew
     - the SPEF removed
     - ``port_skew: missing .../eco/6_final.spef``
   * - macro_slew
     - ``heavy_macro_nets.py``: SRAM input nets at twenty times their capacitance
     - ``macro_slew: FAIL``
   * - views, comparison
     - ``unset_clock_arcs.patch``: the models keep write_timing_model's clock arcs
     - ``the sign-off's timing has no path rpt_clk adc_clk fall rise``
   * - views, read-back
     - the typical SPEF removed
     - ``write_views: missing .../typ_1p20V_25C.spef``

The sign-off's own extraction of the final layout is made by the same run
that plants the faults, so port_skew and macro_slew read the flow's
extraction of the final layout (``eco/6_final.spef``), and the views faults
read the first ECO round's layout with its extraction
(``eco_input/2``). The release runs these scripts on the sign-off's
extraction, and the faults do not exercise that path.

Two checks could not fail before. ``scripts/check_floorplan.py`` printed
"floorplan check passed" for the moved outline, because it compared the
outline with nothing. It now compares die and core with ``DIE_AREA`` and
``CORE_AREA`` of ``flow/config.mk``. ``scripts/utilization`` only printed the
figure. It now fails above the 52% target and more than one point under it.
On r23's databases both print what they printed before, with one line more.

Runs made once
--------------

``scripts/idle_ratio`` and ``scripts/ir_maps`` need the bench's activity
traces, which take about 10 minutes to make in every copy, so they were run
once by hand.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Lines printed
   * - idle_ratio
     - the virus trace given as the idle trace
     - ``idle / virus standard-cell power: 100.0% (limit 15.0%)``,
       ``idle_ratio: FAIL``
   * - ir_maps
     - ``IR_LIMIT_PCT=0.3`` (3.60 mV) and ``IR_SCALED_LIMIT_MV=5``
     - ``virus VDD ... 4.53 0.38% 3.60 FAIL`` and the same for VSS and at
       1.25 times the power, ``ir_maps: FAIL``
   * - scan_shift_sim
     - chain 3 given as 660 registers in the chain report
     - ``scan registers: 5286 in the netlist, 5285 on the chains``,
       ``scan_shift_sim: FAIL``
   * - write_views
     - a truncated SPEF
     - ``write_views: the typ_1p20V_25C model failed``
   * - write_views
     - a truncated Liberty model
     - ``read_views: liberty trunc.lib FAIL, STA-1866``
   * - write_views
     - the rpt_clk arc deleted from a model
     - ``write_views: slow_1p08V_125C FAIL, the model has no path rpt_clk adc_clk rise rise``
   * - write_views
     - r23's slow model
     - ``write_views: slow_1p08V_125C FAIL, the sign-off's timing has no path rpt_clk adc_clk fall rise``

With their clean inputs the same runs gave r23's figures: idle ratio 9.1%,
worst drops 4.53 and 4.91 mV. The write_views runs were made before its
arrival report moved into ``scripts/arrivals.tcl``, a move after which the
views of r23's layout came out byte for byte the same.

Not covered
-----------

- ir_maps was given lowered limits, not a damaged grid.
- check-flow reads ``constraints/flow.sdc`` before the clock tree is built,
  so the names in its post-tree part are not matched by it.
- check_floorplan stops with an OpenROAD abort and no message of its own
  when the placed database is missing.
- The fault patches match today's text of the files they change. Once those
  lines change, the patch no longer applies and the faults item fails.
