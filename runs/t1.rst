T1: the table turn, shown failing on release 1.1 and passing on release 1.2
===========================================================================

T1 is the set of model and bench runs behind the table-turn fix of release 1.2 (findings R39 to
R45). The fault was shown in the two-bank turn model and at the ports on release 1.1's RTL (commit
0883161) before the RTL changed. Two drafts of the fix (commits bc3680b and 6e4b245) failed in turn,
one found by reading the grant and one by a bench case, and the grant of commit f4c9de0 is the one
that release 1.2 keeps.

Models
------

``make model`` and ``make model-bad`` at the models' commit 18d6820, 4 threads a run, two runs at
a time, on a machine with a load of about 25 on 15 cores. The turn model has a table of two entries,
a write buffer of two per bank, the four-cycle bank aging and four lines (two in one set of bank 0,
one in another set of bank 0, one in bank 1). Its allocation check fails at two entries taken by S1,
the serialized check at three.

===========================  ==========  ===========  ======  ==========================================
Run                          States      Rules        Time    Result
===========================  ==========  ===========  ======  ==========================================
message                      9,640,278   46,463,995   184 s   no error
pipeline, fixed grant        6,023,180   30,484,802   121 s   no error (11,789,893 with release 1.1's)
turn, fixed grant            1,255,127   14,354,007   111 s   no error, no deadlock
turn, serialized check       1,138,829   11,441,254   88 s    fails as expected: the serialized lookup
                                                              at S1 loses its bound of table entries
turn, write buffer of 4      2,084,866   28,933,267   155 s   no error (one run outside ``make``)
turn fault 1 (release 1.1)   13,122      19,869       0 s     caught: allocation at D1 loses two entries
turn fault 5 (bc3680b)       18,161      29,339       0 s     caught, the same check
turn fault 6 (6e4b245)       417,054     2,439,047    16 s    caught, the same check
===========================  ==========  ===========  ======  ==========================================

Faults 2 to 4 of the turn model (the turn passed on a pending allocation only, the claim on a
pending allocation only, no turn) are caught by the same check, and every fault of the message and
pipeline models is caught as before. The traces, in words:

- Release 1.1. An eviction stalls allocation A at D1 on its set, and two SnpInv lookups take both
  free entries. The turn changes only when both pipes are pending, so it never passes.
- Commit 6e4b245. SnpInv B takes an entry with two free, and the turn passes to A. A is then stalled
  for four cycles, on its set and then by bank 0's write-buffer credits. B misses, two entries are
  free again, and SnpInv X takes one, since only the last entry was kept. This is why the RTL keeps
  every entry from S1 while the allocation has the turn.
- Serialized check on the fixed grant. SnpInv B of set 0 is stalled on its set while allocation C
  of set 1 takes an entry. A second allocation of set 0 ages four cycles at D1 and takes bank 0 and
  the entry when both become ready together, and another allocation of set 1 takes the next. No
  acknowledgement and no turn are involved, so the bound is stated for allocations only.

Bench
-----

All cases are phases of run ``credits``, each after a core reset, on the bench of commit 38cad58.
The simulator ran every run of ``design.json`` at 1.176 ns and 1.0 ns; the figures are the same at
both periods.

=================================  ==========================  ===================================
Case                               Release 1.1 (0883161)       Release 1.2 (f4c9de0)
=================================  ==========================  ===================================
R39, SnpCur of the allocation's    fails: 3 of 4 entries       passes: 1 of 2
set as each entry frees            missed
R41, evictions of a SnpInv's set   3 of 4 missed, measured     3 of 4 missed, measured
R44, two entries free on           fails: 2 of 3 missed        passes: 1 of 2
consecutive edges                  (and on bc3680b)
R45, three entries free on         fails: 3 of 4 missed        passes: 1 of 3
consecutive edges                  (2 of 3 on 6e4b245)
the turn returns to S1, evictions  fails                       passes
pass no turn
allocation on its own line         passes                      passes, a SnpInv behind the turn
                                                               answered in 9 edges
whole bench, 12 runs               11 pass, ``credits`` fails  12 pass
=================================  ==========================  ===================================

Lines from release 1.1's run at 1.176 ns::

    ERROR at edge 15140: allocation of 1b840000168 missed 3 table entries of the 4 that freed while it waited, the bound is 1
    ERROR at edge 18187: allocation of 1b8c0000170 missed 2 table entries of the 3 that freed while it waited, the bound is 1
    ERROR at edge 19531: allocation of 1b8c0000170 missed 3 table entries of the 4 that freed while it waited, the bound is 1

and from release 1.2's::

    turn_set_snoop: allocation of 1b840000168 offered its victim 60 edges after its acceptance, 1 of the 2 entries that freed meanwhile taken by the serialized pipe first
    turn_serial: SnpInv of 1e800000191 missed 3 of the 4 entries that freed while it waited, not judged, because the specification bounds allocations only

Sign-off's own bench, coverage and mutant checks (``--only design,bench,coverage,mutants``) on
release 1.2's RTL with this bench passed: 2,000 lookups per 1,000 cycles, 1,759 in mixed traffic,
9 cycles of latency and 500 on one bank; 100% of lines and 288 of 289 branches; 29 of 30 mutants and
18 of 20 in control logic. The first run, before the turn-return and own-line cases, left a new
survivor in the device pipe's ``d1_line_wait`` update, which the own-line case kills. The three
survivors are those of release 1.1.

The mixed-traffic figure
------------------------

Sign-off recorded 1,771 at 850 MHz and 1,709 at 1.0 GHz on release 1.1 from a bench that counts
in cycles. Two causes lay in the bench. Power-up was timed in ns, so tests began at edge 326 at
1.176 ns and at edge 336 at 1.0 ns, with the random generator at another point of its sequence.
And several calls drew random numbers in more than one argument or in both halves of a
concatenation, which the two simulators evaluate in different orders. Each test now starts 400
edges after its reset begins with the generator restarted, and each draw is its own statement.
The figure is 1,759 at both periods in both simulators. The rates are per cycle, so it should not
move with the period.

Not shown
---------

- The turn model has a table of two entries and no liveness property. A cycle of states in which
  the allocation never reads its bank and S1 takes no entry would pass it, so the bench measures
  the wait in cycles.
- The bench's entry count does not see an entry returned by an allocation without a victim or by a
  walk lookup that misses, and no case has a full table at the acknowledgement that ends an
  allocation's wait on its own line. A hand-made fault that never updates ``d1_line_wait`` after
  the allocation reaches D1 survives the bench.
