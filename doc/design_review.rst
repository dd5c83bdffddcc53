Bauxite-IQ design review
========================

Each row is a case, worked step by step through the plan of Bauxite-IQ before design work, in which the plan
failed, with the fix that the Bauxite-IQ specification and the Bauxite-IQ interface now carry. Rows 16 to 21 come
from a later review of the split bank budgets, given only the requirements and the specification, and rows 22 to 24
from faults found in release 1.1. Rows marked open are not yet fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Entry A is nominated in S and granted in S+1. Only the nomination of S+1 was excluded, so A, still valid
       and ready in S+2, is nominated and granted again. A later uop written into its slot is lost and two
       credits are returned for one entry.
     - high
     - ``gnt_valid`` sets the entry's issued bit at the end of S+1, and select never takes an issued entry.
     - ``+test=duplicate``, with a scoreboard that flags a duplicate or lost uop
   * - R2
     - The oldest uop X (latency 1) is refused on port 0 because a younger latency-2 uop holds the tag slot.
       Its retry two cycles later meets the slot of the next younger latency-2 grant, so X starves while younger
       uops issue.
     - medium
     - Since row 22 the bus refuses no nomination, so the oldest nomination of a port is always granted. The
       earlier fix, a hold on the retry's slot, is gone with the refusals.
     - ``+test=starve``, with the oldest uop's issue cycle and its tag by S+4
   * - R3
     - A load-return tag arriving 590 ps into the cycle had to cross to the outer bank, be compared and update
       the ready bits in the same cycle. About 50 ps remain after uncertainty and data derate, under 10 ps after
       clock derate.
     - high
     - ``ld_`` is registered in the spine and driven on the side's load-return bus in the next cycle. Load-to-use
       wakeup is one cycle longer.
     - ``+test=latency``, and flat timing at the slow corner in runs/
   * - R4
     - A lane dispatched in the flush cycle F is dropped in F+1 without becoming an entry, so its credit never
       returns. Each flush loses a credit a bank and dispatch stops after ``ENTRIES`` flushes.
     - high
     - Dropped lanes count as freed entries of their bank and are returned on ``crd_count``.
     - ``+test=flush``, with credit conservation checked at the end
   * - R5
     - A bank still sees a flushed entry W as ready in F+1 and nominates it. W is granted in F+2 after a new-path
       uop N has taken its slot, and N leaves under W's ROB index and is lost.
     - high
     - The spine keeps the flush one more cycle and drops younger nominations registered at the end of F and of
       F+1.
     - ``+test=flush``, with a flush in each pipeline stage of a uop
   * - R6
     - A wrong-path producer drives tag 17 in F. Rename gives tag 17 to a new-path producer in F+1, whose
       consumer is written ready by the dispatch window compare and issues before its producer.
     - high
     - A tag freed by a flush is reused only by a later lane (from F+3 on, row 11), and the delay lines drop
       tags due from F+1.
     - ``+test=flush``, with new-path dispatch reusing the flushed tags
   * - R7
     - The banks leave reset a cycle after the spine. A freed count reset to ``ENTRIES`` is sampled twice and
       rename holds twice the credits, or a one-cycle credit return is missed. A bank disabled at reset returns
       nothing.
     - high
     - ``fr_count`` carries frees only, the spine ignores it until its banks are out of reset and returns each
       bank's credits itself (row 12), and a disabled bank's credits are withheld until it is enabled.
     - ``+test=reset`` in mid-traffic at the minimum length, ``+test=enable`` with a bank disabled across reset
   * - R8
     - A lane without a credit names a full bank. Its write either overwrites a valid entry or is lost while the
       credit count wraps, and neither outcome can be specified.
     - medium
     - A lane without a credit is discarded and sets ``STATUS.CREDIT`` with no credit change. Of two lanes to one
       bank the higher is discarded, sets ``STATUS.CONFLICT`` and its credit is returned.
     - ``+test=errors`` at a full bank, with ``STATUS`` read over APB
   * - R9
     - Over an inner bank the top routes horizontally only on M6, 1,126 tracks. Bank 0's nets, issue ports 0 to
       2, a share of the north pins and the supply via stacks need about 1,170, more than all of them.
     - high
     - Top pins sit over the spine only. The outer bank's 511 nets use 53% of the 968 M6 tracks over an inner bank
       that the supply via stacks leave (top-route-2).
     - global route of the top in runs/, overflow and M6 use over banks 1 and 2
   * - R10
     - The nomination path's spine share of 200 ps cannot hold the channel crossing (about 60 ps), the ROB-index
       age compare (about 220 ps) and setup, about 316 ps with derate. The wakeup path's spine share of 450 ps is also
       short of the 480 to 520 ps that it needs.
     - medium
     - Shares become nomination 320 ps spine and 480 ps bank, wakeup 520 ps spine and 350 ps bank. Bank port
       budgets are derived from them.
     - placed timing of both levels with the bank budgets, and flat timing of the crossing paths, in runs/
   * - 11
     - A flushed load's tag presented on ``ld_`` in F is broadcast in F+1. If rename reuses that tag in F+2, the
       broadcast wakes the new consumer before its producer.
     - high
     - A tag freed by a flush in F is reused only from F+3, and the load unit presents no flushed load's tag on
       ``ld_`` after F.
     - ``+test=flush``, reusing tags at F+3 with a load return in F
   * - 12
     - Rename and the queue leave reset in different cycles. With rename holding ``ENTRIES`` credits at reset, a
       uop can be sent into a dispatch register that is still in reset.
     - high
     - Both credit counts reset to zero, and the queue returns ``ENTRIES`` credits for a bank once it and that
       bank are out of reset.
     - ``+test=reset``, with dispatch in the first cycle after the credits return
   * - 13
     - A uop without a destination (a branch) still broadcasts its tag field and wakes the consumers of another
       producer with that tag.
     - high
     - A destination-valid bit on ``dsp_``, in the entry and in the nomination. When it is clear the uop takes no
       tag slot and broadcasts no tag.
     - ``+test=random``, with uops without a destination whose tag field equals a live tag
   * - 14
     - The oldest uop X (latency 1) is refused for a taken bus cycle while a younger latency-4 uop, granted one
       cycle earlier, already owns the bus cycle of X's retry. The hold comes too late at every retry and X starves.
       Found by the testbench against the first RTL.
     - medium
     - Since row 22 there are no refusals or holds. A latency-1 uop behind latency-4 grants is granted as the oldest
       of its port, and its tag is driven by the third cycle after its grant.
     - ``+test=starve``, all latency pairs
   * - 15
     - A near-bus tag arrives at the bank's pin 826 ps after the mean register clock. Each entry compares both
       sources with all eight buses and ORs the hits into its ready bits, and after routing this misses the bank's
       350 ps share by 62 ps at SS (bank-route-1): 87 ps of input buffers, 72 ps of compare, 148 ps for the OR of
       eight hits, and 44 ps of clock derate and skew between the reference register and the ready flop.
     - high
     - The far hits are ORed into the held ready bit on a kept net and the near hits kept apart, so synthesis no
       longer balances the early far hits into the late tree (bank-route-2): -35.1 ps. The worst path is now the
       dispatch-write bypass, whose hit of the near tags fans out to all 32 entries after an OR3x2 and a BUFx12f.
       Keeping the two halves of the bypass apart as well lost 5 ps at the clock tree, and a compare for each entry
       (a trial of bank-route-1) costs 4.1% of area. Flat timing of the strip closes this path with 22.1 ps to spare
       (own-checks-2), because the spine delivers the near tags 65 ps and the dispatch sources 91 ps inside their
       budgets. The pins that meet in the compares (``tag_near_``, ``wr_src``, ``wr_valid``) and ``nom_`` now have
       budgets of their own, a 400 ps bank share for the tags and sources, 380 ps for the tags' valid bits and 500 ps
       for ``nom_``, with each row's sum unchanged. The rest of the dispatch write arrives within 6 ps of its budget
       and keeps the even split. Release-1 signs the bank off at +3.9 ps, and the strip closes flat with the spine
       inside every new share.
     - release-1 (bank sign-off, flat timing and the budget report)
   * - 16
     - The port delays pair to the full period (776 + 400, 796 + 380) and keep nothing for the roughly 40 ps of
       clock derate beyond the common point, the latency error or skew. Flat on release-1 the bank needs the near
       tags 25.5 ps, their valid bits 16.7 ps and the sources 14.3 ps before their budgets. A spine 15 ps inside
       776 ps, which the budgets accept, with the bank at its budget, gives -10.5 ps flat on the near tags.
     - high, closed
     - Each input delay is now the spine limit plus a reserve, so the spine limit, the reserve and the bank share
       add up to the period on every row. The reserve is set by group from release-1: the clock terms that flat
       timing adds to the bank's own check (at most 15.4 ps, 28.2 ps on ``en``), 5 ps for the view's latency, and
       the slew at the bank's inputs above that of the bank's driving cell. The strip delivered up to 378 ps of
       slew there, which cost the bank up to 64 ps, so the strip now holds every bank input to 150 ps, carried in the
       views as ``max_transition``, and the reserve pays for that bound: 40 to 55 ps by group.
     - release-1 (reserve measurement, specification section Timing across the boundary); release-1.1: the bank
       signs off with these port delays (setup +0.6 ps at SS, after its ECO stage), every input group meets its
       spine limit (``wr_payload`` tightest, 9.9 ps inside it), and flat timing closes every spine-to-bank group (worst setup +64.0 ps at SS into ``u_bank3``, worst hold +32.2 ps at FF)
   * - 17
     - The spine shares of the boundary table are not what the spine is held to. The spine's limit at a bank pin is
       the port delay, so the near tags arrive at 738.7 ps against a 470 ps share and the "after skew" column (92.5
       ps on the wakeup rows) is no floor on flat slack (39.0 ps on release-1).
     - medium, closed
     - The boundary table gives on every row the spine limit at the pin, the reserve and the bank share, which add
       up to 1176 ps; the Left and After skew columns are gone, because each side's own check carries its derate
       and uncertainty. ``scripts/boundary_budgets.tcl`` fails when an input group arrives after its limit or over
       the slew bound, or when the required time at an output's driver is short of the bank share plus the reserve.
       Release-1 misses in every input group but ``en``. In the top's flow, setup data checks from each bank's
       ``clk`` pin to its inputs (``flow/scripts/top_budgets.tcl``) hold the spine to the limits in every repair
       after the tree (top-route-4).
     - release-1 (budget check), top-route-4; release-1.1: the budget check passes in every group (tightest ``wr_payload``, 9.9 ps inside its limit, and ``nom_``, 35.2 ps)
   * - 18
     - The row registered in the spine gives the bank 500 ps in the sum table, but its 300 ps input delay gives the
       bank 876 ps. The far tags reach the banks at 468.7 ps over the inner bank against that 300 ps.
     - medium, closed
     - ``tag_far_`` has a row of its own, a 515 ps spine limit and a 560 ps input delay, which leaves the bank
       616 ps. ``fl_`` has 290 and 330 ps (bank 846 ps), ``en`` and ``rst_n`` 445 and 500 ps (bank 676 ps). On
       release-1 the spine meets the ``tag_far_`` limit with 46.3 ps and the ``fl_`` limit with 7.8 ps. The bank
       of bank-route-3 misses the new ``fl_`` budget by 2.2 ps, on the occupancy count after a flush.
     - release-1 (budget check), bank-route-3; release-1.1: the spine meets the ``tag_far_`` limit with 40.3 ps
       and the ``fl_`` limit with 30.0 ps, and the bank's ECO stage closes the ``fl_`` budget into ``occ_count[4]``
       (+1.8 ps at SS)
   * - 19
     - ``gnt_valid`` had no row in the sum table after the wakeup rows were split.
     - low
     - Row "Wakeup, grant" added (520 and 350 ps).
     - specification, section Timing across the boundary
   * - 20
     - The dispatch payload row derated the macro's 50 ps of setup at 5%, not 10%.
     - low
     - Recomputed: 922.3 ps derated, 83.7 ps after skew.
     - specification, section Timing across the boundary
   * - 21
     - The specification said that ``nom_`` missed "its 350 ps share", while its share was 480 ps, so the move to
       500 ps could not be checked.
     - low
     - Corrected to the 480 ps share, missed by 4.7 ps at sign-off (bank-route-2); 500 ps gives 11.9 ps on the same
       bank and 149.6 ps flat on release-1.
     - bank-route-2, release-1

   * - 22
     - Rename offers lane *i* to bank *i* every cycle it holds a credit, class 0, both sources ready, latency 2 or 4
       at random. A latency-4 grant in cycle g owns bus cycle g+3, which a latency-2 nomination in g+2 needs, so the
       port refused it, shadowed its younger neighbours and granted nothing. With a further quarter of port cycles
       without a nomination bound to the port, the ports granted in 62.5% of cycles and the block issued 3.76 a
       cycle once the queue had filled.
     - high
     - The bus never refuses a nomination. A tag whose bus cycle an earlier grant owns waits in the delay line for
       the first free cycle, at the latest three cycles after its grant, so only its consumers are late. Refusals,
       retry holds and their shadows are gone, which also closes rows 2 and 14.
     - ``+test=sustained``: 4.0000 a cycle over 16,000 cycles (3.7564 before the fix)
   * - 23
     - A second ``OCCUPANCY`` read starts while the core reset, asserted a few hundred ps before, has not yet reached
       ``pclk``. The reset clears the acknowledge, which reaches ``pclk`` before the reset state does, and the
       toggled request now equals it, so the read completes normally with the previous read's data.
     - medium
     - A four-phase handshake. The request is raised only after the previous acknowledge has fallen, and an access
       completes normally only on a raised acknowledge, which the core gives only after taking the snapshot. A core
       reset can only lower the acknowledge.
     - ``scripts/apb_race.sh`` (``tb/iq_apb_tb.sv``), with the reset state delayed against the acknowledge by up to
       1.1 ns: 124 of 3,360 cases failed before the fix, none after
   * - 24
     - The constraints derated the payload macro's delays by 10% but left its setup and hold checks at the view's
       50 ps, so the write pins' hold was timed 5 ps short of the derate that the specification states.
     - medium
     - The macro's checks are derated by 10% at both levels, as are those of a bank view written at the typical
       corner alone.
     - ``scripts/derate_check.tcl``; release-1.2: the bank signs off with the derated checks (hold +8.1 ps at FF)

Bench runs are named by their ``+test`` argument and layout runs by their record under runs/, and a test named
here that fails stays in the bench as a listed miss.
