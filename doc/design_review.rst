Design review
=============

The slice plan was reviewed against the requirements in three rounds, the
third after ``LANES`` moved to 8, the plan of the zero-flag ECO of
release 1.1 in a fourth, the plan of release 2.0 (the zero flag in the
RTL and spare cells in the base layers) in a fifth, and the plan of release
2.1 (a metal-only ECO on the spare cells) in a sixth. Each
finding below has a failing case that was worked through the plan. The plan was changed where a fix is named, and
the test or run in the last column must cover it. Bench runs are named by
their ``+test`` argument (``doc/verification.rst``).

.. list-table:: First round
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An interlock that kept the slots of the last four issued blocks never
       ages when nothing issues. Four peers each sending 4-block packets to
       slots 0 to 3 hang the slice, as does a packet at slot 62 behind a full
       chunk.
     - serious
     - Each interlock entry held a slot and a down-counter that is
       decremented every cycle, so a wait depends on time alone. At eight
       lanes the issue spacing keeps the accumulator rules and no interlock
       is built (R3-2), so nothing can wait on a later issue.
     - bench ``same_slot`` (one-block packets to one slot from successive
       peers, 4-block packets from 4 peers, a packet at slot 62 behind a full
       chunk)
   * - DR-2
     - With rows unpacked before the scan, FP32 at an odd offset writes its
       last row 13 cycles after its first port register, over the 12-cycle
       limit.
     - serious
     - Exponent maxima are taken as rows enter the row buffer and the read
       address is issued in the scan cycle. At eight lanes the worst case is
       11 cycles over the whole block (R3-1).
     - bench ``latency`` (accumulate span of every block, held at 12)
   * - DR-3
     - At 12 lanes a block is not a whole number of rows. At 8 lanes the
       bank mapping fills half the memory and BF16 misses three cycles a
       block.
     - serious
     - ``LANES`` is 16, or 8 with its own mapping, schedule and review. The
       16-lane slice counted 62,058 cells at first synthesis, so ``LANES``
       became 8, with lane k alone in macro k, two rows a word, four rows a
       block and the goals at five cycles a block. The third round reviewed
       that plan.
     - first synthesis cell counts at 16 lanes (``runs/01_first_placement.rst``)
       and at 8 (``runs/06_eight_lanes.rst``); bench ``workload_bf16`` and
       ``workload_fp32``
   * - DR-4
     - A peer count lowered during accumulation is never equalled, so a slot
       never completes. A format change between the two beats of an FP32 row
       mixes formats.
     - serious
     - Completion when the count reaches or passes the peer count.
       Configuration loads only between packets with the pipeline drained.
     - bench ``config``
   * - DR-5
     - A ``clk`` reset alone returns the shadow to defaults while the ring
       registers hold FP32, so FP32 traffic is parsed as BF16.
     - serious
     - After its reset the ``clk`` side reloads from the holding register,
       which has no reset, and keeps ``s_axis_tready`` low until then.
     - bench ``resets``
   * - DR-6
     - A ``clk`` reset in mid-packet makes the slice take the next beat as a
       first beat and count a stray contribution.
     - serious
     - ``rst_n`` is the ARESETn of both streams, so the neighbours reset with
       the slice.
     - bench ``resets`` (reset in mid-packet, source and sink reset too)
   * - DR-7
     - ASAP7 has no scan flip-flop with a reset pin, so asynchronously reset
       registers lose their reset or stay off the chains.
     - serious
     - Synchronous resets from each domain's synchronizer. Only the
       synchronizers reset asynchronously, and they stay off the chains.
     - four-state simulation, scan shift simulation, chain balance
   * - DR-8
     - The south macro row takes the middle of the south edge, where the
       plan put the ring node, 95 pins and the clock root.
     - moderate
     - South pins and the ring node sit clear of the macro row.
     - floorplan check (``south`` passed in runs 4 to 8 at placement and on
       the final database), layout picture of run 8
   * - DR-9
     - SDFH clock-to-QN and setup with OCV on unshared clock branches leave
       a 715 ps stage 58 ps short.
     - moderate
     - Stages sized to about 650 ps.
     - placed timing at SS with scan flip-flops and OCV (``runs/``): +38.2 ps
       in run 6 on the trial outline; sign-off setup at SS of run 8 was
       +12.4 ps on the signed-off database
   * - DR-10
     - An LVT tree of about 300 ps plus a clock gate reaches 330 to 362 ps,
       against the 350 ps limit.
     - moderate
     - SLVT tree buffers within the 25% share, gates sized with their
       subtrees, macro clock pins on their own buffer.
     - insertion delay script and SLVT share on the routed design: run 8
       gave 260.1 ps max (236.2 ps mean) at SS with the flow's extraction
       and 14.82% SLVT, with the clock branches balanced after the tree
   * - DR-11
     - The ring has no ready, so a command through a node in reset is lost
       without a sign to the master.
     - moderate
     - A done bit set by the executing node, every word travels to the end
       of the chain, and a node in reset forwards nothing.
     - bench ``ring``
   * - DR-12
     - A zero seed locks an LFSR at zero, so its lane only truncates.
     - moderate
     - A zero seed is replaced by 0xACE1 at load.
     - bench ``config``, model self-test
   * - DR-13
     - The size check allows 1.5 times ``cells``, so twice the planned
       size would pass.
     - moderate
     - None. ``cells`` is a ceiling. The placed-cell count is compared with
       52,000 in the README.
     - first synthesis cell count (``runs/``)

.. list-table:: Second round
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - One exponent maximum over a port beat mixes two blocks at a nonzero
       offset. In BF16 at offset 8, a block of ones followed by a block of
       2^20 returns the first block as zeros. FP32 at any nonzero offset has
       the same fault.
     - serious
     - The maximum is taken per row after the realigner, so a row never
       holds elements of two blocks. The block maximum is built as its rows
       enter the row buffer.
     - bench ``offsets``
   * - R2-2
     - A configuration load keeps partial sums. After a restart with three
       survivors of four peers, the first new contribution completes a slot
       that still holds three old ones.
     - serious
     - Every load clears all 64 slots and sets ``slots_dropped`` if any
       count was nonzero.
     - bench ``config``
   * - R2-3
     - A ``clk`` reset between the FORMAT and PEERS writes of a
       reconfiguration makes the slice resume on a mix of the two.
     - serious
     - COMMIT copies all ring registers together into the holding register,
       and loads after a reset come from that copy.
     - bench ``resets``
   * - R2-4
     - Gating ``ring_out_valid`` by an asynchronously asserted reset can make
       the next node's valid flip-flop metastable.
     - serious
     - ``ring_rst_n`` is synchronized in both directions and clears the
       node's data and valid registers together.
     - bench ``ring``, crossing check
   * - R2-5
     - ``m_axis_tlast`` had no defined meaning. A scheduler that forwards on
       tlast could hold finished results indefinitely.
     - moderate
     - Every result is a packet of one beat, with ``m_axis_tlast`` equal to
       ``m_axis_tvalid``.
     - bench, every run (monitor check)

.. list-table:: Third round, eight lanes
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - FP32 at a nonzero offset spans five beats, and with the adder output
       registered its row 3 was written 12 cycles after its first beat was in
       the port register, at the limit with no room for a transport stage. A
       check per element (9, then 10 cycles) would still pass with one stage
       added, so the bench could pass while the limit failed.
     - serious
     - The limit is read over the whole block. The stored-sum shift moves
       into the read-data cycle and the adder drives the macro's write port
       directly, so the span is 11 cycles.
     - bench ``latency``: every block's span from its first beat in the port
       register to its last accumulator write, BF16 and FP32 at offset 0 and
       at odd and even nonzero offsets, held at 12 and at the L+7 schedule
       (8, 9, 10 and 11 cycles); every block of every other run, held at 12
       with gaps at the port and waits at the scan stage taken off
   * - R3-2
     - One-block packets from successive peers to one slot. An interlock
       loaded with the scan-to-last-write distance issues the second block at
       t+7 although t+4 is safe, so such traffic runs at six or seven cycles
       a block against the limit of five.
     - moderate
     - The issue spacing of four cycles follows from the two accumulator
       rules, and no interlock is built.
     - bench ``same_slot``, held to five cycles a block (5 + 13/16 for FP32
       at offset 5, whose figure also counts the last result's latency) and
       matched with the model; the memory model's check of both rules on every access of the
       eight macros, in every run

.. list-table:: Fourth round, the zero-flag ECO
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - The patched copy lies under ``build/``, but sign-off resolves the
       design file and runs the bench from the project's root, so the ECO's
       bench would read release 1.0's RTL and cases, and the new case would
       not be found. A clean checkout has no copy at all.
     - serious
     - ``eco/design.json`` names the copy's RTL, bench, case folder and
       model. The patched bench reads its cases from the copy, and
       ``make eco-patch`` only makes the copy, so that CI can run it.
     - CI: ``make eco-patch``, then ``signoff run signoff/are_slice_eco.toml
       --only lock,design,bench``; the ``[[fault]]`` ``zero_flag_on_error``
       (release 1.0's requantizer line in the copy) fails
       ``bench:run/test=error_zero``
   * - R4-2
     - ``record`` has no row of ``are_slice_eco`` in ``runs/signoff.csv``, so
       the ECO's release run fails on a check that cannot run.
     - serious
     - One ``--record`` run of ``signoff/are_slice_eco.toml`` on the ECO
       database, committed beside the rows of ``are_slice``.
     - the ECO's ``--release`` run
   * - R4-3
     - A separate ECO target leaves ``make signoff`` judging release 1.0
       only, while release 1.1 is what integration receives.
     - serious
     - ``make signoff`` runs release 1.0's stages, sign-off and scripts, then
       ``eco-signoff`` (patch, synthesis, ECO, views, sign-off of
       ``are_slice_eco`` and the scripts on the ECO database), and fails if
       either level fails.
     - the release run of release 1.1
   * - R4-4
     - The ECO trial on run 9's database routed 133 nets for 22 new cells,
       and the router also rewires neighbours, so a goal of three rerouted
       nets cannot be met, while routing only the changed nets drops the
       guard against the DRT-1231 stops.
     - serious
     - ``flow/eco_function.tcl`` keeps the ECO stage's choice of nets
       (changed, crossing the new cell, cut on a same-net pin) and prints
       them by class. The ``nets_rerouted`` goal is the figure of one run of
       this ECO.
     - the ECO's ``[frozen]`` figures and ``goals``

.. list-table:: Fifth round, release 2.0
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - A new implementation moves the clock latency and every Liberty arc,
       so release 2.0 is not a timing drop-in for the top, and a comparison
       of LEF and SDC alone would not show it. About 50 more sinks and a new
       tree move the stream port registers' arrival (235.1 ps mean at SS in
       release 1.1).
     - serious
     - Release 2.0 keeps outline, pins, ports and clocks, and says that its
       timing is new. The ``clk`` arrival at the stream port registers stays
       within 10 ps of release 1.1's at SS and FF. ``make compare-release``
       holds the LEF outline and pins and the SDC's ports and clocks equal
       to release 1.1's and reports every Liberty arc, the chains and their
       polarity.
     - ``make clock-corners`` and its planted case in ``make signoff``;
       ``make compare-release`` and ``compare-release-case``. Run 12: port
       registers at 232.2 and 153.6 ps against 235.1 and 158.8 ps; outline,
       pins, ports and clocks equal, every Liberty arc reported
       (``runs/12_spare_cells.rst``)
   * - R5-2
     - Keeping release 1.1's ECO configuration makes CI's early run apply
       the zero-flag patch to RTL that already holds it, and ``patch``
       refuses.
     - serious
     - The zero-flag patch, the ECO's design file and its configuration
       leave main and stay at release 1.1's commit. The locked
       ``are_slice_eco.limits.toml`` stays for the next ECO.
     - CI at 2.0; ``signoff run signoff/are_slice.toml --only
       lock,design,bench`` with no configuration of ``are_slice_eco`` passed
       lock 2 of 2
   * - R5-3
     - An ECO that gates a macro's write enable from a nearby register needs
       about 50 ps of hold at FF, which release 1.1 met with about five
       buffers a macro input, while a group's inverters give about 10 ps. A
       metal-only ECO cannot add base cells.
     - serious
     - Each group holds a buffer and an ``HB4xp67`` delay cell, and four
       more delay cells stand beside each macro's pin edge, listed in the
       spare list.
     - ``scripts/check_floorplan.tcl`` (spare count by kind and place, delay
       cells beside each pin edge) and ``make check-spares-case``; the spare
       list. No metal-only ECO with the spares was made (verification plan,
       "Not run")
   * - R5-4
     - A control or status bit of the ring node needs a ``ring_clk``
       register. With every spare flip-flop on ``clk``, such a fix creates an
       unlisted crossing or changes the clock tree.
     - serious
     - The spare flip-flops of the four groups nearest the ring node hang on
       the ungated ``ring_clk`` tree, inside that clock's chain segment.
     - ``scripts/check_floorplan.tcl`` (4 on ``ring_clk``, near the ring
       node, chains change tree at most twice) and ``make
       check-spares-case``; the spare list's clock column; sign-off's
       crossings, which passed in run 12
   * - R5-5
     - No routed database is committed, so an ECO's start is always a
       rebuild, and ``[frozen]`` compares it with the same rebuild. A
       different tool build would put new metal on base layers that differ
       from the masks already made.
     - serious
     - A committed fingerprint of every instance's master, place and
       orientation, fill included, of the released base, compared by the ECO
       flow before it starts. The README names the tool versions.
     - ``make check-fingerprint`` and ``check-fingerprint-case`` in ``make
       signoff``; ``make eco-function`` stops on a difference; the committed
       fingerprint of run 12 under sign-off's ``rebuilt``

.. list-table:: Sixth round, release 2.1
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - The plan first added a sticky STATUS bit for a COMMIT refused during a
       load, on a ``ring_clk`` spare flip-flop. It reports what the master
       already sees. With four slices and slice 1 loading, a COMMIT with hop
       1 is refused, leaves slice 1 with hop 63 and returns with hop 61,
       while an unclaimed COMMIT with hop 5 returns with hop 1.
     - serious
     - The change is a read-only REVISION register at ring address 0x04,
       reading 0x0201. Software cannot otherwise tell the releases apart,
       and their zero flags differ.
     - bench ``ring`` of the patched copy (the REVISION steps), with the
       ``[[fault]]`` ``revision_removed`` (release 2.0's ring node in the
       copy) failing it
   * - R6-2
     - Release 1.1's ECO route reran the detailed router over the block. It
       rewired 641 nets in 1 h 29 min, which moves neighbours and clock
       trunks against release 2.0's +3.8 ps of setup and +4.0 ps of hold,
       and after two DRT-1231 stops the stage clears every signal wire.
     - serious
     - ``make eco-metal`` routes only the mapping's nets, with every other
       net held as special wiring in a DEF session, and splices the new
       wires in. A router stop names the pins and fails the step without
       clearing any wiring. ``nets_rerouted`` is bounded by the mapping's
       net count.
     - ``make check-eco-map`` and its case; the ECO level's ``[frozen]`` figures and the
       timing of each path kind against release 2.0 in the run record of
       release 2.1
   * - R6-3
     - The four ``ring_clk`` spare flip-flops stand about 100 um from the
       ring node's decode and ``out_word`` registers, since their groups were
       placed by the median of every ring node cell. An x1 gate reaches the
       320 ps slew limit at SS at about 22 fF, some 120 um of wire, so x1
       spare gates there would come close to it.
     - serious
     - The change needs no register. Its gates come from the groups nearest
       the nets that they tap, by measured distance, and the mapping gives
       each net's length, slew at SS and hold at FF before routing, with a
       group's ``BUFx2`` on any new net over 60 um. The placement of the
       ``ring_clk`` spare flip-flops stays a listed weakness of release 2.0.
     - the committed mapping, which ``make eco-map`` derives again and
       compares; sign-off's slew and hold checks on ``are_slice_eco``
   * - R6-4
     - One ``views/`` folder cannot pass sign-off's ``rebuilt`` at both
       levels, since release 2.1's spare list and ring arcs differ from
       release 2.0's.
     - serious
     - Release 2.1's views are committed in ``views/2.1/``, apart from
       release 2.0's, each level's ``rebuilt`` compares its own set, and
       the integration notes say that the top reads release 2.1's.
       ``make compare-release`` runs against release 2.0's commit.
     - ``rebuilt`` of both levels in ``make signoff``; ``make
       eco-views-update``, which requires the scan chains and the base
       fingerprint to equal release 2.0's
   * - R6-5
     - The spare list and the floorplan check fail on any used spare (an
       input off its tie net, a connected output, no ``dont_touch``), so
       release 2.1 would fail its own checks by construction.
     - serious
     - Both scripts read the mapping, accept exactly its spares and pins,
       and still hold every other spare tied, open and ``dont_touch``.
     - ``make check-spare-use-case`` in the ECO level of ``make signoff``
       (one more tied spare input moved onto a mapped net fails both
       scripts on that pin)

.. list-table:: Seventh round, release 3.0
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7-1
     - The drop-in check held the stream port registers' ``clk`` arrival to
       release 2.1's figures, while the top balanced its neighbours to
       release 1.1's, so each release could drift another 10 ps.
     - serious
     - The reference stays release 1.1's, 235.1 ps at SS and 158.8 ps at
       FF, within 10 ps.
     - ``make clock-corners`` (``CLOCK_PORT_TARGET``) and its planted case
       in both levels of ``make signoff`` on release 3.0's database
   * - R7-2
     - Placement with ideal clocks and a +10 ps gate after global route do
       not predict sign-off: gates and macros are clocked early, and run 12
       lost 28 ps from global route to the routed database.
     - serious
     - Each change is judged after the tree and its repair; detailed
       routing starts at +30 ps or better after global route with no
       overflow.
     - the runs table's setup at placement, after the tree and at global
       route for runs 15 and later, and ``make report-groups`` on the
       global-route database
   * - R7-3
     - A later metal ECO on 3.0 could only be signed off at 853 ps, since
       the locked ECO limits hold that period.
     - serious
     - A later ECO on 3.0 is signed off at both grades, with its 800 ps
       limits locked when it is planned. Release 3.0 has no ECO level.
     - ``make eco-signoff``, which runs the ECO's level at both grades;
       the integration notes
   * - R7-4
     - The first step's threshold counted the 53 ps of period twice.
     - minor
     - Endpoints under +25 ps at 800 ps.
     - ``make grade-paths`` (``GRADE_THRESHOLD_PS`` = 25); run 14
   * - R7-5
     - The rule that no input port reaches a clock-gate enable contradicts
       the input port's own gates, fed from ``s_axis_tvalid``.
     - minor
     - The rule names ``m_axis_tready`` only, and the first step lists
       every gate enable fed from a port with its slack.
     - run 14's list of the 19 enables; ``make grade-paths`` on release
       3.0's database, where ``m_axis_tready`` reaches none
