function-1: testbench, coverage and mutants at both levels
==========================================================

The testbench was written from the Bauxite-IQ interface against the first full RTL. Its first run failed three of
twelve runs, on two faults of the design:

* An APB access whose setup phase fell in the first two ``pclk`` cycles after ``presetn`` rose never completed
  (``apb_pready`` low for more than 30 cycles). The completer started an access only from its setup phase. It now
  starts from either phase.
* The oldest uop X (latency 1) never issued against a stream of younger latency-4 uops on port 0. A latency-4 grant
  in the cycle before X's refusal already owned the bus cycle of X's retry, so the hold came too late, at every
  retry. The port now holds the retry after that one, and the interface bounds the wait at four cycles after the
  refusal. The starve run measured ``starve_max_wait`` 4.

After the fixes every run passes at both levels (``signoff run --only lock,design,bench``)::

    PASS  bench        16 of 16 items passed, 84 s
    figures: bench_issue_rate=4.0025 ... bench_peak_issue=6 ... bench_starve_max_wait=4 ...

Coverage passed at both levels. Mutants passed at the bank level (three survivors in the whole draw, with six of
the control draw found not equivalent). At the top, the control draw caught 12 of 20, against 14 needed::

    FAIL  mutants      1 of 2 items passed, 546 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)

The survivors are in the merge's age priority (``oldest``), the tag-slot hold (``two_later``, ``shadowed``,
``refused``, ``hold_valid``, ``slot_taken``) and the APB handshake (``busy``, ``request``, ``take``). They need
directed tests of arbitration order on every port and of the handshake across the core reset. The miss stands in
``signoff/pending``.

Assertions in the RTL fire at time zero from a random or all-ones start, before the reset has acted; only the
bench's default start, with state at zero, is clean. Gate-level runs have no assertions and are not affected.

Directed tests then went in for every survivor: the exact issue cycle of 396 select and tag-slot cases on every
port of both sides, an APB access across a long core reset, a STATUS clear on either handshake phase, and flush
points across the wrap bit. The same draw then passed at the top::

    FAIL  mutants      2 of 3 items passed, 263 s
            fail pending/control: nothing fails under the pending row bauxite_iq:mutants:control: remove the row

The row was removed. One control mutant still survives (``hold_valid`` stuck at 1 in one merge): a hold can only be
left over by a core reset shorter than the specification's minimum, which the bench never applies. The age order
inside one half (``lower_older`` of row 13, column 5) and the allocation count (``free_high[4]``) have no directed
test yet, and their mutants survive at the bank level, where the draw still passes.
