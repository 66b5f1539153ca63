.. ----------------------------------------------------------------------
.. release_1_6.rst  release 1.6: response port rate, both grades
.. ----------------------------------------------------------------------

==========================================================
Release 1.6 of dir_slice: response port rate, both grades
==========================================================

1. Fault
========

The response lane of each copy is meant to take one snoop response per
cycle and never to stall (specification, sections 4.1 and 6.2), and
``srsp_ready`` may be low only at the times that interface section 6
lists. In releases 1.4 and 1.5 it was not. Each ingress copy retained
responses in an 8-word store, and its registered ready needed fewer than
7 retained. A response commits 8 cycles after its handshake and the
registered ready sees the freed word one cycle later, so each word was
busy for 9 cycles and at most 7 were in use. With responses waiting the
port took 7 in 9 cycles, ``srsp_ready`` repeating 1,1,1,1,1,1,1,0,0.

The bench's workload mix gave about 1.1 responses per request, which the
port kept up with, and its 500 accepts per kcycle were measured there.
The specification's figure is stated at up to two responses per request.
Two new parts of the workload run show the fault on the RTL of release
1.5 (commit ff16492, the bench of commit 77a73ba):

==============================================  ===============  ===============
Measure                                         Release 1.5 RTL  Release 1.6 RTL
==============================================  ===============  ===============
``srsp_ready`` low while a response waits,      126 of 574       0 of 448
burst of ReadUnique to lines of seven sharers   cycles           cycles
accepts per kcycle, 1.5 responses per request   445.8 (1.49)     500.0 (1.50)
accepts per kcycle, two responses per request   390.9 (1.99)     500.0 (2.00)
accepts per kcycle, workload mix                500.0            500.0
==============================================  ===============  ===============

On the release 1.5 RTL the workload run ends with BENCH FAIL and three
errors, and the other eleven runs pass. The figures in parentheses are
the responses per request measured in each window.

2. Fix
======

``dir_retain`` takes its depth as a parameter. The two response stores
hold 16 words and keep the port ready while fewer than 15 are retained
after the cycle's take and commit, above the 9 that the round trip needs
at one response per cycle. Their words carry a (14,8) code, whose fifth
check row gives the fourth index bit and the lap bit independent address
columns, so a word read from any other position still reads
uncorrectable (specification, section 5.2). The request stores keep 8
words. The twins, compares, handshake check and frame check are
unchanged. Synthesis at 950 MHz gives 52,978 cells and 14,265 registers
(release 1.5: 52,601 and 14,007), and 203 clock gates (187).

Every store and credit count that can stall a lane was then checked
against its round trip (specification, section 4.4). A throwaway copy of
the bench, not committed, printed the most entries that each held in
each window of the workload run, sampled at the clock edge, before the
cycle's take:

=====================  ==========  ==========  ===========  ===========
Store                  Stalls at   Workload    1.5 per      2 per
                                   mix         request      request
=====================  ==========  ==========  ===========  ===========
retained requests      7           4           4            4
retained responses     15          8           8            8
tracker entries        32          12          11           11
completion credits     33          12          11           11
snoop credits          9           5           5            5
L3 request credits     9           5           5            5
=====================  ==========  ==========  ===========  ===========

No other store limits the rate at two responses per request.
