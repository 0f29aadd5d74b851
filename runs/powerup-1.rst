powerup-1: power-up from a random engine state
==============================================

The engine's registers reset synchronously behind their clock gates, so a
power-up reset only works while ``reset_window`` holds the gates open. From
a reset count of eight or more with the window register at 0, only the
waking term (``engine_waking`` through ``u_waking_sync``) can open it. The
locked bench starts every register at 0 and never reaches that case.

``signoff-powerup`` and ``fault-powerup`` ran on the RTL of release 1.1 at
commit ``e676a4c``, with the files of this record not yet committed, in the
worktree's own build folder::

    make signoff-powerup
    make fault-powerup

Each ran 32 seeds of the start state (``POWERUP_SEEDS``, 1 to 32) with the
``photo`` case, in 24 s and 23 s on four threads.

Results
-------

Every seed passed. The start states fall into three classes:

==============================================  ==============================  ==========  ============
start state                                     seeds                           good RTL    fault
==============================================  ==============================  ==========  ============
count below 8, or window register at 1          the other 22                    pass        pass
count of 8 or more and window register at 0     1, 5, 11, 13, 16, 19, 22, 27,   pass        fail
                                                32
the same, waking synchronizer also at 0         25                              pass        fail
==============================================  ==============================  ==========  ============

In the nine seeds of the middle row the waking synchronizer started at 1 and
opened the window for one or two cycles before the rail request. In seed 25
the window stayed shut until the request, and ``engine_waking`` from
``power_control`` alone reset the engine::

    powerup: seed 25
    powerup: pm_power_ack after 24 fab_clk cycles
    powerup: reset count 10 and window flop 0 at the start, reset window open in 22 of 117 reset cycles, 0 before the request
    powerup: the start state leaves the reset window to engine_waking
    powerup: the reset window stayed shut until the rail request
    powerup: 14765 tokens checked, 0 errors
    POWERUP PASS

The step ended with::

    signoff-powerup: seeds that left the reset window to engine_waking: 1 5 11 13 16 19 22 25 27 32
    signoff-powerup: seeds whose reset window stayed shut until the rail request: 25
    signoff-powerup: 32 seeds passed

Planted fault
-------------

``fault-powerup`` takes ``|| waking_seen`` out of ``window_open`` in a copy
of ``core.sv``. It failed exactly the ten seeds that leave the window to the
waking term, and in each of them the window never opened::

    powerup: reset count 9 and window flop 0 at the start, reset window open in 0 of 117 reset cycles, 0 before the request
    ERROR: powerup: [cycle 149835] watchdog: 0 of 14765 tokens after 150000 cycles
    POWERUP FAIL
    signoff-powerup: seed 1 failed with its reset window left to engine_waking
    ...
    signoff-powerup: failed seeds: 1 5 11 13 16 19 22 25 27 32
    powerup: failed as it must

Eight of the ten emitted no token before the watchdog, most of them with the
RTL's own assertions in the search group failing. Seed 16 sent a wrong first
parameter token and then stopped. Seed 13 ran to the end and sent 19 wrong
code-length tokens from token 14716 on::

    ERROR: powerup: [cycle 160] token 0: got last 0 data 600f000001b82804, expected last 0 data 6000000006000008
    ERROR: powerup: [cycle 59960] token 14716: got last 0 data 8800665443300000, expected last 0 data 8800998876654433

The other 22 seeds passed with the fault, as their start state opens the
window without the waking term.

Synchronizer clear
------------------

A first version of the testbench, which did not clear the engine's reset
synchronizer, ran seeds 1 to 4. The random start had left the synchronizer
at 1 in three of them although its reset input was low, and the engine took
its first edge out of reset. That edge cleared the count, which then opened
the window without the waking term, and in seed 1 the code builder's check
of two scratch writes in one cycle failed at 455 ps. The testbench now
clears the synchronizer 10 ps into the run, as its asserted reset does in
silicon.

=====  ================================  ================================
seed   count at the first reset edge,    count at the first reset edge,
       without the clear                 with the clear
=====  ================================  ================================
1      0, assertion failed               9, pass
2      7, pass                           7, pass
3      0, pass                           12, pass
4      0, pass                           1, pass
=====  ================================  ================================

Not checked
-----------

The run is on the RTL alone, and the engine runs in two states, so an X
inside the engine is not propagated. Only one seed of the 32 tests
``engine_waking`` from ``power_control`` without help from the waking
synchronizer's start value. A change of the RTL can draw other start states.
The step then fails when no seed leaves the window to the waking term, but
it still passes when seed 25's class is gone.
