r10: own checks on damaged inputs
=================================

The four own checks of commit 916ae8d that read the layout or the RTL ran
once on copies of the routed build of r09, each copy with one deliberate
fault, and once on the undamaged copy. Before this run they had only been
seen to pass. On the undamaged copy all four pass, and the scan, X and Gray
figures equal those of r09. Five of the seven damaged inputs fail their
check. A swap of two neighboring scan flops and a missing reset on
``m_axis_tvalid`` pass.

=================  ================================================  ======  ====================
check              damage                                            exit    result
=================  ================================================  ======  ====================
scan_shift_sim     none                                              0       17 passed
scan_shift_sim     chain 4 cut, one SI on a logic net                2       cannot run (trace)
scan_shift_sim     chain 4, two neighboring flops swapped            0       17 passed, a miss
xprop_sim          none                                              0       6 passed
xprop_sim          record stage write pointer without reset          1       2 failed
xprop_sim          record stage ``m_axis_tvalid`` without reset      0       6 passed, a miss
check_gray_buses   none                                              0       18 met
check_gray_buses   46 fF on one lane A write pointer bit             1       3 of 18 missed
floorplan check    none                                              0       pass
floorplan check    one SRAM turned to R180                           1       1 failure
floorplan check    one west pin placed on the east edge              1       2 failures
=================  ================================================  ======  ====================

The exit codes are the scripts' own. The damaged copies and the logs stay in
the build folder and are not committed.

Scan chains
-----------

Both faults are on chain 4 (rxa_clk), in the routed netlist ``final.v``, at
the 315th and 316th flops from ``scan_in[4]``, ``u_lane_a.mem_q[72]`` and
``u_lane_a.mem_q[206]``. Each copy keeps the stitching record
``scan_chains.txt``. The command was ``make scan-shift BUILD=build/cut``, and
likewise for ``build/swap``.

For the cut, the SI pin of ``u_lane_a.mem_q[206]`` was moved from the QN net
of its predecessor (``_007027_``) to its own D net (``_056094_``)::

    scan_shift_sim: cannot run: chain 4: OAI22x1_ASAP7_75t_R _117799_ drives the chain

The trace from ``scan_out[4]`` stops at the gate, so the check fails before
the flush is simulated. A cut is therefore reported as a chain that cannot be
traced, not as wrong bits at the scan output.

For the swap, three SI pins were reconnected so that the chain runs from
``mem_q[72]``'s former predecessor through ``mem_q[206]``, then ``mem_q[72]``,
to ``mem_q[209]``. The check printed the same 17 PASS lines as on the
undamaged copy::

    PASS  chain 4 against scan_chains.txt: 628 flops traced, 628 recorded, ends equal
    PASS  chain 4 rxa_clk: 628 flops, 0 inverters, true; 65 bits out, 0 wrong, 0 X (limit 0)
    scan_shift_sim: build/swap/final.v, 17 passed, 0 failed, 6 s

The chain is still a shift register of the same length and polarity, so the
flush cannot see the change, and the record holds only each chain's length
and end flops. A test pattern built for the stitched order would load these
two flops the wrong way round. Catching this needs the whole order of each
chain from the stitching stage, compared flop by flop with the trace.

X propagation
-------------

Each damage is in a copy of the RTL, given to the script as its folder
(``scripts/xprop_sim build/rtl_wptr``). With the reset of ``write_ptr_q``
removed from ``mdd_record``, the buffer's empty flag stays unknown, and so
do the valid and last::

    FAIL  m_axis_tvalid: 600 unknown of 600 samples, first at 312.527 ns (limit 0)
    FAIL  m_axis_tlast: 600 unknown of 600 samples, first at 312.527 ns (limit 0)
    xprop_sim: 4 passed, 2 failed, 0 s

With the reset of ``m_axis_tvalid`` itself removed (``build/rtl_tvalid``),
the check passed with 0 unknown of 600 samples on every output. By the RTL,
the register is unknown during reset and is loaded with 0 at the first core
edge after the synchronized reset is released, because the testbench holds
``m_axis_tready`` at 1. The testbench starts sampling only after the last of
the five resets is released, some 12 ns after ``core_rst_n``, and by then the
unknown value has been flushed. An unknown valid during reset is therefore
not seen. Had ``m_axis_tready`` been low at the release, the register would
have kept its unknown value, because its enable
``~m_axis_tvalid | m_axis_tready`` is then unknown. This was read from the
RTL and not simulated.

Gray pointer buses
------------------

In a copy of ``final.spef``, the first node of net ``_026195_`` (the inverter
output that feeds ``u_lane_a.u_wptr_sync.meta_q[2]``, bit 2 of lane A's write
pointer) was given 46 fF instead of 0.089 fF, and the net's total was raised
to match. ``make gray-buses BUILD=build/gray``::

    FAIL  rxa wptr SS  slowest bit 446.2 ps, limit 800   spread 318.9 ps, limit 100   bits 134.9 127.3 446.2 138.5 ps
    FAIL  rxa wptr TT  slowest bit 281.4 ps, limit 800   spread 198.4 ps, limit 100   bits 88.3 83.0 281.4 91.6 ps
    FAIL  rxa wptr FF  slowest bit 191.2 ps, limit 800   spread 132.7 ps, limit 100   bits 62.2 58.5 191.2 64.8 ps
    gray buses: 3 of 18 missed

The other 15 buses kept the figures of the undamaged copy.

Floorplan
---------

The check reads ``dplace.def``. It was run as
``BUILD=build/fp_turn openroad -threads 4 -exit scripts/check_floorplan.tcl``,
because the ``check-floorplan`` target depends on the placed database and
would rebuild the flow in the damaged folder. With
``u_msg.u_desc_ram1.u_macro`` turned from N to S at the same location::

    FAIL: u_msg.u_desc_ram1.u_macro is R180 FIRM, not fixed at R0 with its pins to the west
    floorplan check: 1 failures

With ``rxa_data[3]`` moved from the west edge to the east edge at the same
height (y = 218.316 um)::

    FAIL: west pins differ from the pin order at position 8 from the north: rxa_data[4] placed, rxa_data[3] listed
    FAIL: east pins differ from the pin order at position 0 from the north: rxa_data[3] placed, ring_out_data[15] listed
    floorplan check: 2 failures

The two misses mended
---------------------

Both passing faults were taken as weaknesses of the checks, and both checks
were changed (commits 16668b7 and 75371bb). The X-propagation run now samples
each output from the fourth edge of its clock in reset, and holds
``m_axis_tready`` low for 40 core cycles after the release. The stitch stage
now writes each chain's whole order (``scan_order.txt``), and the scan check
compares it flop by flop with the traced chains. On the same damaged copies::

    FAIL  m_axis_tvalid: 51 unknown of 987 samples, first at 303.627 ns (limit 0)
    xprop_sim: 5 passed, 1 failed, 0 s

    FAIL  chain 4 order against scan_order.txt: 628 traced, 628 recorded, first difference at
          position 314: u_lane_a.mem_q[206]$_DFFE_PP_ traced, u_lane_a.mem_q[72]$_DFFE_PP_ recorded
    scan_shift_sim: build/swap2/final.v, 24 passed, 1 failed, 6 s

The undamaged RTL passes the new X-propagation run (6 passed), and the routed
netlist of a rebuild of the same layout passes the scan check (25 passed).
The write-pointer fault still fails the X-propagation run (2 failed).

Latency probe
-------------

The latency check (``scripts/latency_sim`` and its probe, commit f2b17f7)
came later and was run twice on bad inputs. With its limit lowered to 10 core
cycles it failed every run::

    FAIL  test=skew: 502 records, 0 held by tready, latency_core_max 13 (raw 14), 500 over 10
    FAIL  test=loss: 888 records, 0 held by tready, latency_core_max 15 (raw 16), 888 over 10
    FAIL  test=mutants: 4327 records, 0 held by tready, latency_core_max 15 (raw 21), 4327 over 10
    latency_sim: 12 runs, 9527 records over 10 core cycles, 7 s          (exit 1)

With the probe's sequence-number tag off by one it stopped::

    latency_sim: cannot run: test=skew: LATENCY unmatched lane 0 seq 1000 pos 51:
                 no frame carried this number                            (exit 2)

Not checked
-----------

- Each fault was tried once, at one place. Other chains, lanes, macros, the
  MY orientation and pins on other layers were not tried.
- A cut that leaves the chain traceable (an SI moved to an earlier flop of
  the same chain) was not tried.
- The clock-tree and target checks were not run on damaged inputs.
- The cut was not tried again after the scan check changed.
