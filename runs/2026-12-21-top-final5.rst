The top with hold repair against the slice's budgets (top-final-5 and top-final-6)
=================================================================================

The top was built again from synthesis (12 threads, the slice's views of slice-final-2) with three changes of
commit a985d22:

- The flow's fast corner reads a copy of the slice's fast view that asks the slice's port budgets, and a third
  corner, ``slowhold``, reads such a copy of the slow view (``flow/budget_view.py``, made by ``flow/top.mk``). In
  each copy every hold check at a slice input is at least the slice's mean clock latency (the midpoint of the
  view's minimum and maximum clock tree paths at the early derate), and every output changes no later than that
  mean plus the 50 ps output hold. The slow corner keeps the slice's own view for setup; sign-off and our checks
  read only the slice's own views.
- The tree step's leaf split (``top_cts_post.tcl``) summed its two bank-side flags instead of or-ing them, so a
  leaf with an even number of registers west of a bank was never split. The leaf of top-final-4's clock slew
  miss (router 2, input 1, entry 1: five registers and a dummy load west of the bank, one register east of it)
  was one.
- The top's synthesis stamps the design description's file list, not the whole description.

Stages
------

::

   tree (top-cts-5):         27 leaf nets split (22 before), 1,795 hold buffers (1,113), 10 min 15 s
   global route (top-grt-10): no overflow, setup +0.7 ps, hold +10.0 ps, 205 hold buffers (66),
                              100 slew buffers; 42 min 45 s, of which timing repair 31 min
   detailed route:           iteration 0: 16,089   1: 1,676   2: 1,244   3: 28   4: 3   5: 3   6: 0
                              (1 h 46 min 30 s, 12 threads)

With three corners, timing repair at global route took 31 minutes against about 10 before; most of it is hold
repair on the scan paths, now also at the slow corner.

Judged before detailed routing:

- ``make check-budgets PARASITICS=estimated`` on the tree (placement parasitics) and on the global route
  (global-route parasitics), the slice's routed database beside it: PASS in all four placements and both modes.
  The tightest min-side groups: 23.8 ps in hand after the tree (u_slice scan outputs in shift mode, release
  outputs 26.7 ps at SS), 30.5 ps after global route (mesh inputs at FF, release outputs 40.8 ps at SS).
  top-final-4 had missed by up to 21.6 ps at SS after routing.
- Clock slew at TT on global-route parasitics (a timing session with the TT views): no clock pin over 52 ps.
  The same session read 69.6 ps at top-final-4's worst pin (sign-off 60.285 ps).

Sign-off of top-final-5
-----------------------

``signoff run signoff/rsch_top.toml --record`` on the layout of commit a985d22, with the final stage's path
listing of commit ae0725f (printing only):

::

   FAIL  electrical   slew/func/SS: 1 pins over; worst hold5411/A 0.3263 ns (at most 0.32)
   FAIL  clocks       port_skew/func/SS/core_clk: 0.071401 ns (at most 0.0625),
                      u_ingress/u_event_buffer/g_entry[1].value[24]$_DFF_P_/CLK at 0.3421, mean 0.4135;
                      2 of 208 port registers over
                      pending/slew/func/TT, pending/slew/shift/TT: nothing fails under the pending row
   PASS  slack        setup +32.5 ps SS, +725 TT, +860 FF; hold +3.2 ps FF, +9.8 TT, +16.2 SS
   PASS  clocks       slew at TT: 27.2 ps worst (top-final-4: 60.285 ps)
   PASS  ir           drop/VDD 1.3376 %, drop/VSS 1.3921 %, drop/VDDA 0.050429 %, drop/VSSA 0.05 %
   PASS  power, routing, lvs, drc, rtl, mutants and the rest (27 passed)
   SIGNOFF FAIL rsch_top (not signed off): 27 passed; failed: clocks, electrical

Two new misses, each with its cause:

- **Port skew.** The slice-facing step of the tree lifted the clock gate of the ingress's event buffer entry 1,
  since a path from a slice reaches those registers, and gave it a lift buffer on a net one level up. The same
  registers take the ``evt_data`` ports, and sign-off holds port registers within 62.5 ps of the mean: value[24]
  and value[25] came 71.4 and 70.4 ps early at SS. The step lifts gates without asking whether their registers
  are on port paths.
- **Data slew.** The ``evt_data[21]`` port net runs 103.6 um on M2 across the west channel, which has no rows,
  from the die edge to its first cell, a hold buffer (``hold5411``) that repair placed ahead of the port buffer.
  The port budget drives it with ``BUFx2_ASAP7_75t_R``, and M2 has about twice M4's resistance; the flow rates
  signal wires at an average of the layers. The same net of top-final-4 had passed; its neighbours
  ``evt_data[20]`` and ``evt_data[5]`` run on M4, ``evt_data[22]`` and ``cmp_data[11]`` on M2.

Final-stage step (top-final-6)
------------------------------

Commit ae0725f adds a step to the final stage's hook (``top_final_rc.tcl``), ahead of the hold swaps: the
constraints are read again with the tree built, so that arrivals and budgets count from the routed layout's mean,
and every port register more than 50 ps before the mean at either corner has the low-threshold cells of its
gated branch (leaf buffer, gate, lift buffer) swapped to their regular-threshold twins. Footprints and routing
stand. On the routed database of top-final-5 it found the two event buffer registers (71.4 and 70.4 ps at SS),
swapped three cells, and afterwards listed no gated port register over 40 ps. Eleven ungated port registers
(the egress's release outputs, 54.2 to 56.8 ps, and two ingress completion inputs, 59.3 ps) share their leaf with
other registers and were only listed.

The data slew pin cannot be mended on the routed database by a threshold swap: its driver is the port's, and
the hold buffer's input capacitance changes by 0.07 fF between thresholds against about 18 fF of wire. It stands
in ``signoff/pending``.

Sign-off of top-final-6, ``signoff run signoff/rsch_top.toml --record`` on the layout of commit ae0725f, with
the data slew pin's two rows in ``signoff/pending`` and the clock slew rows of top-final-4 removed:

::

   OPEN  electrical   slew/func/SS and slew/shift/SS: 1 pins over; worst hold5411/A 0.3263 ns (at most 0.32)
   PASS  clocks       port skew at SS 59.4 ps (u_ingress/complete_valid_in, ungated; limit 62.5 ps), TT 39.6 ps,
                      FF 32.7 ps; clock slew at TT 27.2 ps worst of 8,497 pins
   PASS  slack        setup +32.5 ps SS, +252.7 TT, +310.1 FF; hold +3.2 ps FF, +9.8 TT, +16.1 SS
   PASS  ir           drop/VDD 1.3376 %, drop/VSS 1.3921 %, drop/VDDA 0.050429 %, drop/VSSA 0.05 %
   PASS  power        124.2 mW at TT on the workload
   PASS  drc, lvs, routing, rtl, mutants, gatesim, equiv, bench, coverage and the rest
   SIGNOFF OPEN rsch_top (not signed off): 28 passed; open: electrical

Our checks on the same layout (``SIGNOFF_OUT`` a copy of its layout and parasitics beside slice-final-2's):

- ``make flat-timing``: PASS in all four runs; setup +11.4 ps at SS (func), hold +3.2 ps at FF and +16.1 ps at
  SS.
- ``make check-budgets``: PASS in all four placements, both modes, both corners, for the first time. The min
  side keeps at least 29.8 ps at FF (mesh inputs), 34.5 ps at SS (release outputs) and 23.5 ps on the scan
  outputs in shift mode at SS; the max side at least 155.3 ps.
- ``make check-targets``: PASS at both levels; the top has 36,440 placed cells, 82.4% of the core, SLVT 0%.
- ``make scan-shift-top``: PASS, 16 chains, two patterns of 2,022 bits.

With the four checks passing, the row ``check-budgets`` is gone from ``signoff/pending``; the slice budgets'
class is closed.

Causes left for the next build
------------------------------

- The slice-facing step should leave a gate whose registers are on port paths where it is, and rely on hold
  repair against the budget views, which now covers the slices' output hold.
- The channels' port nets should be routed on M4 and above, or the flow should rate them at M2's resistance, so
  that repair sees their slew. The edge pins cycle through M2, M4 and M6 (``top_pins.tcl``), and every net whose
  pin is on M2 keeps M2 across the channel: ``evt_data[21]``'s pin is on M2, ``evt_data[5]``'s on M6. A trial
  global route on top-final-5's tree database with M2's capacity cut by 99% over both channels
  (``set_global_routing_region_adjustment``) cut the channel nets with more than 20 um of M2 guide from 20 to 6,
  but ``evt_data[21]`` and ``cmp_data[11]`` kept M2 from their pins. Placing the edge pins on M4 and M6 only is
  the change that reaches the cause; it rebuilds the top from its floorplan.

Weaknesses found
----------------

- The final stage's slew step asks every output pin of the design for its net, and OpenSTA warns (STA-0101,
  about 370 times in each final stage since top-final-3) for outputs with no net. The warnings are harmless but
  hide other warnings in the log.
- The tree step's ``port_registers`` takes a path's start point as the register's clock pin. In a timing session
  on top-final-4's database, with the clocks not yet propagated, OpenSTA gave the register's output pin as the
  start point; if the tree step sees the same, it never moves the leaves of registers on output port paths. We
  have not checked it in the tree step itself. The final stage's copy of the procedure takes the clock pin of the
  start point's cell.
