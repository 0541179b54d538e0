.. ---------------------------------------------------------------------------
.. design_review.rst
.. Design review findings and their coverage
.. ---------------------------------------------------------------------------

==========================================
Yacuiba-OFE design review
==========================================

1. Findings of the plan review
==============================

The plan was reviewed against the statement of work before design work began.
Each finding below was shown with a concrete failing case. The following table
gives the case, its severity, the fix now in the specification and the test or
run that covers it. Bench runs are named by their plusargs (``test=NAME``) of
``yacuiba_ofe_tb``.

=====  ========  ==============================================  ==============================================  ==================================
ID     Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ==================================
DR-1   high      A fast 1-pixel edge empties the full-scale      Each scale qualifies on its own (set pixels     bench ``test=match``: fast edge
                 block and window, all 49 candidates score 0     within limits, distance within the limit), the  expects a half- or quarter-scale
                 and the finer scale wins by the tie. A dense    finest qualifying scale wins                    match, dense texture a full-scale
                 texture saturates the quarter scale, which                                                      match
                 then wins with (0, 0)
DR-2   high      Ports registered on both sides form a 4-cycle   ``evt_`` and ``flow_`` run on credits against   bench ``test=workload`` and
                 loop; eight back-to-back events overflow a      4-entry receive queues                          ``test=burst``: events into one
                 2-entry queue, and a long ``m_axis_tready``                                                     tile back to back; bench
                 low overruns a skid register                                                                    ``test=backpressure``: long
                                                                                                                 ``m_axis_tready`` low, every word
                                                                                                                 accounted for
DR-3   high      Each upper macro channel carried about 210      Write data decoded in each channel from         tile global route, run 006: 0, 1
                 signals through a 60 um mouth with 192 tracks   address, bit index and kind (about 20           and 20 overflowing gcells at the
                                                                 signals); 100 um channels                       three mouths, all with free tracks
DR-4   medium    An event's half-scale write just after a        The write kind follows the state of the macro   bench ``test=rotation``: the last
                 rotation meets a cleared flag and sweep         written; tail writes to a macro that left the   events before each rotation at
                 pointer 0, writes the whole word of the old     accumulating role are bit writes and never      every offset, both slices checked
                 slice and sets a flag in the new one            touch the flags; the fetcher waits for them     through the next slices' matches
DR-5   medium    ``sensor_rst_n`` alone drops the write pointer  Request and acknowledge handshake between the   bench ``test=reset_fifo``: each
                 to 0 while the read side samples it, which      FIFO sides, each stopping on its own edge       reset alone in each cycle of a
                 shows a level of up to 987 and dispatches                                                       FIFO transfer, checking
                 stale entries                                                                                   ``ev_ready`` and dispatched events
DR-6   medium    0/0 reads as above the band and N falls every   No matches leave N alone (now: one step         bench ``test=adaptive``: matching
                 rotation; N below 8 sticks; N + N/8 wraps       towards ``THRESHOLD``, see SR-2); step          disabled, N at each bound, slices
                                                                 max(1, N/8); sum one bit wider and clamped;     with no matches
                                                                 lower bound at least 1
DR-7   medium    Counters on ``axil_clk`` count 100 core-rate    Status counters on ``core_clk``, read over the  bench ``test=axil``: back-to-back
                 events as 50                                    synchronous path; a clear lasts two core        events compared with the counters,
                                                                 cycles and wins over an increment               a clear that meets increments
DR-8   medium    ``axil_rst_n`` while N is clamped mixes old     Configuration registers, load enables,          bench ``test=reset_alone``:
                 and reset bounds; a configuration flop can go   strobes and the block's handshake state take    ``axil_rst_n`` alone in mid-traffic;
                 metastable                                      a reset asserted at an ``axil_clk`` edge        ``make reset-edges-top``:
                                                                                                                 ``axil_rst_n`` falling between
                                                                                                                 edges, idle and during a write, no
                                                                                                                 load enable or configuration reset
                                                                                                                 moving between edges
DR-9   medium    Macro input hold of 1.05 ns needs 0.8 ns of     Macros clocked with the registers; about two    tile sign-off, run 008: hold met
                 early macro clock, beyond the 0.6 ns skew       delay cells on each macro input                 at both corners, hold cells 6.5%
                 limit                                                                                           of cell area
DR-10  medium    The FIFO at the spine's west end overlaps the   FIFO in the pin-free middle of a 360 um spine   top floorplan and placement
                 pin groups of tiles 0 and 2                                                                     picture and the floorplan check
DR-11  medium    An outline sized at 52% from synthesis area     Outline sized from the expected final area      layout check on the routed tile,
                 ends at 56 to 59% after the tree and repair                                                     run 009: 51.4%
DR-12  medium    An anti-diagonal edge moving (1, 1) reports     Tie keys in sensor orientation from             bench ``test=halo`` and
                 (2, 0) in tile 0 and (0, 2) in tile 2           ``tile_id``                                     ``test=ties``: one motion gives
                                                                                                                 the same fields in every quadrant
=====  ========  ==============================================  ==============================================  ==================================

2. Findings of the second review
================================

A second reading of the plan and the statement of work worked five more cases
through the design. The following table gives each case and its outcome.

=====  ========  ==============================================  ==============================================  ==================================
ID     Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ==================================
SR-1   high      An edge moving 8 pixels per slice leaves the    A scale qualifies only if also 2 d <= n, so     bench ``test=match``: the edge at
                 older full-scale window empty; the block's 9    an empty candidate never qualifies              x = 64 expects the quarter scale's
                 set pixels score 9 everywhere, qualify, and                                                     exact match
                 the tie gives (0, 0) at full scale
SR-2   medium    N driven down to 40 by a small fast object,     After a slice with events but no matches, N     bench ``test=adaptive``: N driven
                 then a sparse scene: no scale qualifies, no     moves one step towards ``THRESHOLD``            down, then a sparse scene, N
                 matches, N never moves again                                                                    steps back
SR-3   medium    ``axil_clk`` delivered 300 ps late turns a      The SoC delivers the two pins within 200 ps;    the constraints' inter-clock
                 core-to-AXI path with 50 ps of hold margin      the constraints add 200 ps to setup and hold    uncertainty, timed at both corners
                 into a 250 ps hold miss                         uncertainty between the clocks                  in the sign-off run
SR-4   medium    ``core_rst_n`` falling 0.2 ns before an edge    ``core_rst_n`` is synchronized on both edges;   bench ``test=reset_alone``: core
                 clears counter bits asynchronously inside a     status registers and ``m_axis_tvalid`` clear    reset during a counter read and
                 read register's setup window                    through their data inputs                       during a stream word
SR-5   medium    An event for two tiles is written by the idle   A due rotation pauses dispatch and is decided   bench ``test=halo``: boundary
                 tile in slice k and by the busy tile in slice   only after every dispatch queue is empty and    events with one tile's queue
                 k + 1                                           every event credit has returned                 loaded, checked through the
                                                                                                                 following slices' matches
=====  ========  ==============================================  ==============================================  ==================================

3. Findings of the hand-off review
==================================

A reading of the signed-off layouts, their checks and their records as a
block owner's hand-off review found seven misses that no run reported as
failing. HR-8 came later from the integration datasheet. The following table
gives each case, its fix and the run or test that covers it.

=====  ========  ==============================================  ==============================================  ==================================
ID     Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ==================================
HR-1   high      The channel between the tiles was 40.32 um      Channel of 83 sites (39.84 um); the layout      run 013; ``make layout-checks``
                 against a limit of 40 um, and the layout check  check holds a plain maximum of 40 um            and ``make layout-checks-fails``,
                 passed any gap within one site of 40 um                                                         which fails the top moved back to
                                                                                                                 40.32 um
HR-2   medium    Repair on the global routes put 53 tie cells    Every stage that repairs joins new cells of a   run 013; ``make
                 of the channel modules outside their channel    channel module to its fence; the floorplan      floorplan-checks-routed`` in
                 fences, and the floorplan check ran only on     check runs on both routed layouts               ``make signoff``
                 the placed tile
HR-3   high      The tile went to detailed routing with 104      Each channel keeps its own write decode, the    run 013: 0 gcell edges over
                 gcell edges over capacity and the top with 6.   west margin is closed, the east keep-out is     capacity at both levels;
                 Synthesis had merged the three channels'        30 um; the top's delay stages leave the wide    detailed routing refuses to start
                 decoders into one by the slice writer           rule and the FIFO moves to the die centre       on overflow
HR-4   medium    The top's router judged a net that crosses a    Diodes beside each tile input and each gate     run 016; ``make antenna-check`` on
                 tile edge against the tile's abstract pins,     that a tile output drives; the kit's antenna    the merged top GDS in ``make
                 while the merged GDS joins both parts           deck run in a stricter form on the merged GDS   signoff``
HR-5   medium    ``stale_slot`` forced high and ``~flush``       The bench checks the match latency              run 014; bench ``test=match``;
                 ignored in the set-pixel count survived, the    cycle-exactly; the set-pixel count is proved    ``make formal-count`` and ``make
                 second with a written argument only             to reach no output                              formal-count-fails``
HR-6   low       Pending rows said that the cell limits          The rows are removed; the specification says    ``signoff run --release``, which
                 misstate the planned size                       how the outline holds the size                  allows nothing open (run 018)
HR-7   high      No run held the release bars, and nothing       ``signoff run --release`` on both levels and    runs 017 and 018
                 followed detailed routing to repair a late      the project's scripts; an ECO stage after
                 miss                                            detailed routing                                run 015
HR-8   medium    Software could not read which release of the    Read-only ``ID`` at 0x4C with the block code,   bench ``test=axil``: ``ID`` read
                 block it runs on, so the integration            the base-layer release and a metal revision     and write checks
                 datasheet could not name a revision             from tie pairs that a Metal1 and Metal2 change
                                                                 can rejoin
=====  ========  ==============================================  ==============================================  ==================================

3. Findings of the release 1.2 review
=====================================

The plan for spare cells, the revision register and the metal-only ECO
stage was read against the landed design before release 1.2. The following
table gives each finding, its fix and the run that covers it.

=====  ========  ==============================================  ==============================================  ==================================
ID     Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ==================================
ER-1   high      An ECO that removes a tie, refills cells or     Ties stay and only the metal to a used pin is   run 023: the ECO trials of both
                 adds diodes breaks ``base_layers``; a long      cut; the ECO stage starts from ``8_fill`` with  levels pass ``[frozen]`` with
                 ECO net into a small spare input can break      every cell fixed, redoes only the metal fill,   ``base_layers``; the stage's own
                 the antenna rule                                mends antennas by layer changes and stops on    cell check fails on a moved cell
                                                                 any added, removed or moved cell
ER-2   high      Routing the changed nets moves neighbours and   Only the changed nets are routed, every other   run 023: 10 and 19 nets routed,
                 clock trunks, which then get fill at the        net held as special wiring in a scratch         no wire of another net changed;
                 minimum space                                   session and the routing spliced back; the fill  the wire comparison fails on a
                                                                 keeps its clock keep-out                        moved wire
ER-3   medium    A changed register of a gated unit has no       The patch is resynthesised with clock gating    run 023: a register of the gated
                 spare clock gate to map to                      off, its enable as a multiplexer; two           statistics unit moved to a spare
                                                                 multiplexers in each cluster; reset points      flop and multiplexer
                                                                 with room listed
ER-4   medium    No spares within reach of the macro pins, and   Three clusters with delay cells and a flop in   run 022: spare report, every macro
                 no delay cells for a macro input's hold         each macro channel fence; delay cells in        pin within 163 um of its channel's
                                                                 every cluster                                   spares
ER-5   medium    A spare flop of the wrong clock makes a new     Each spare flop takes the clock of the logic    run 022: spare count by clock at
                 crossing on the event link or the register      around it; clusters on ``sensor_clk`` and       the top
                 block                                           ``axil_clk`` at the top
=====  ========  ==============================================  ==============================================  ==================================

4. Findings of the release 1.3 review
=====================================

The plan for the first functional change in metal only, the HIGH_WATER flag
on the release 1.2 base layers, was read against the landed design before
release 1.3. The following table gives each finding, its fix and the test or
run that covers it.

=====  ========  ==============================================  ==============================================  ==================================
ID     Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ==================================
MR-1   high      The metal-only stage starts from a top built    The base is rebuilt by release 1.2's own        run 025: base rebuilt from the
                 from ``rtl/``, which now holds the flag, so     sources and flow from the commit's history;     history, both DEF sums equal;
                 the patch finds no change and ``[frozen]``      ``rtl/`` holds the changed function, which      ``[frozen]`` against the rebuilt
                 compares with a new top                         ``equiv`` proves on the changed top             release 1.2 top
MR-2   high      Layouts repeat only at one thread count, so a   The base is built at 6 threads whatever the     ``make base-check-fails``: a
                 default build places another base, and GDS      command line gives, both DEF sums are           planted DEF sum and a missing
                 files differ in their date records              committed and the build stops before the        commit both stop the build; the
                                                                 stage on a difference; GDS is compared layer    GDS comparison fails a planted
                                                                 by layer                                        poly shape
MR-3   medium    An asynchronous or raw-reset clear of the       The flag clears through its data input with     bench ``test=high_water``: reads
                 flag returns a partly cleared status word       the synchronized core reset, in the cycle of    in each cycle around a core reset
                                                                 the level; the flag has no reset pin
MR-4   medium    Re-arming the flag with ``CLEAR[0]`` wipes      ``CLEAR[1]`` clears the flag alone from its     bench ``test=high_water``: each
                 the counters                                    own ``axil_clk`` strobe flop; the interface     bit alone, both, and a clear
                                                                 states a read that meets the clear              against a high level
MR-5   medium    A new register takes the first free spare,      The stage aims a new register at the centre     run 025: flag 151 um and strobe
                 1,100 um away across the FIFO                   of its data cone's and loads' registers and     171 um from their aims; each new
                                                                 reports each new net's length, layers and       net's length, layers and antenna
                                                                 antenna ratio before detailed routing           ratio in the stage's record
=====  ========  ==============================================  ==============================================  ==================================
