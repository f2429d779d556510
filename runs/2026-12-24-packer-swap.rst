Packer bank swap, 2026-12-24
============================

Small triangles of mixed levels lost input cycles with an always-ready sink.
With the locked testbench's sink, which pairs ``small_triangle_cycles`` with
the units whose arrival closes the clusters at the span's ends, the ``small``
run of release 1.1 gave 4.009 against its bound of 4.0::

    FAIL small (44 ms, exit 0): ERROR at 1169000 ps: small_triangle_cycles is 4.009, above its bound of 4.0

Cause
-----

A probe in a copy of ``rtl/cluster_packer.sv`` printed the packer's state in
every cycle with a bank flip pending. With the streamer's bank nearly always
empty, every cluster flipped (``stream_rows_left <= 1``). The swap then waited
for the closing cluster's rows of the old bank, and the stall on a draining
bank held the third lane group of the new cluster::

    PROBE 587 adv=1 flip_now=1 fp=0 swap=0 srl=0 vq=1 vhr=1 part=1/1 ...
    PROBE 588 adv=1 flip_now=0 fp=1 swap=0 srl=0 vq=2 vhr=1 ... sb=1
    PROBE 589 adv=0 flip_now=0 fp=1 swap=1 srl=0 vq=1 vhr=0 ...

Each such cycle drops the pipeline enable. When block gather holds two of
triangle setup's records, setup cannot start its next triangle, and because
its four level reads book the level table fully, the cycle is lost for good.
The descriptor memory hides the loss until it fills.

Fix
---

The vertex RAM pair and the index RAM pair each move to the new bank once
their own rows of the old bank are written and the streamer has emptied its
bank, and the streamer takes the old bank once both have moved (ee493cf). A
lane group is held only while the streamer still reads its bank. A flipped
cluster's rows therefore queue behind the old rows as they would in the same
bank.

A first long run still stalled in 636 to 1,387 cycles a batch. The probe
showed the vertex ring estimate holding the pipeline in the cycle in which the
swap itself writes the ring's head row, because the estimate took only a row
of the packer's own bank as leaving::

    PROBE 526 adv=1 fnow=0 fp=1 vsw=1 isw=0 swap=1 vm=0 im=1 srl=0 vq=2 vhr=0 ... sv=1

The ring estimates now subtract the row that actually leaves (63fe31e).

Results
-------

The long check is ``make check-sustained`` (tests/sustained): one batch of
100,000 triangles of levels 1 and 2, 60% of the level entries with decimation
enabled, one triangle every 4 beats with ``s_axis_tvalid`` always high and
``m_axis_tready`` always high, every cluster compared with the reference
model. Its three default draws are seeds 7, 4 and 9.

=======================================  ================  ================  ================
Run                                      release 1.1       ee493cf           63fe31e
=======================================  ================  ================  ================
bench ``small_triangle_cycles``          4.009 (fails)     4.000             4.000
bench ``alternating_pair_cycles``        15.000            15.000            14.000
bench, 12 runs                           11 pass           12 pass           12 pass
sustained seed 7, first low ready        triangle 16,192   triangle 27,783   never
sustained seed 7, input cycles a         4.0119            4.0058            4.0000
triangle
sustained seed 4, first low ready        triangle 28,200   triangle 47,756   never
sustained seed 9, first low ready        triangle 58,871   triangle 89,080   never
stall requests in seeds 7, 4 and 9       not counted       not counted       0, 0, 0
latency check, worst of 9 cases          not run           12 cycles         12 cycles
back-half unit tests (3, 4, 5 lanes)     not run           not run           54 of 54
=======================================  ================  ================  ================

The release 1.1 and ee493cf columns of the sustained check come from the
check's first runs on those commits. Every cluster matched the model in every
run. The stall counts come from the probe copy of 63fe31e.

Mutants and the mutant 23 proof
-------------------------------

``signoff run signoff/mtp.toml --only lock,design,bench,coverage,mutants`` on
ee493cf passed (28 of 30 over all modules, 18 of 20 in control logic) with
survivors 6, 23, 95 and 107. Mutant 107 (``!close_now`` stuck at 1 in
``header_early && !close_now``) is new among the survivors, because bank
stalls that the bench used to reach are gone.

The mutant 23 proof (``make check-formal``) failed on the new packer. Its
condition task found a trace in 11 steps, in which ``stream_rows_left`` rose
from 0 to 64 without a handoff while a flip was pending, so that the new
cluster's index rows piled up behind a streamer that the real block cannot
have. The harness now assumes what the streamer does: its count of rows left
is 0 after a core reset and rises only at a handoff. With invariants for the
RAM pairs that have moved (no old-bank row left in that pair, and the
streamer's count 0) and for the part-filled row of the old bank (the
youngest row of its ring), the condition and the miter prove again, and the
weakened copy without the bank stall fails its condition task.

Mutant 107 needs a closing lane group to reach compaction in an advancing
cycle while the header register holds a header for the bank that the index
RAM pair has not reached. With limits of 3 vertices and 1 triangle and
level-0 units back to back, the back-half unit bench reaches that. Its new
case ``header_wait`` passes on the RTL and fails on a copy with the mutant::

    PASS lanes 4 header_wait: latency: 36 groups, largest 1 cycles banks: 15 handed to the streamer, largest 4 rows stall cycles 15, collisions 0
    FAIL lanes 4 header_wait (exit 0): ERROR beat 28 at cycle 74: cluster 8 differs from the model, got user 3 last 0

It fails at 4 and 3 lanes and passes at 5, where two-row groups add a stall.
Monitors in copies of the whole-block harness, over about 3,000 runs of 2,000
triangles (levels 0 to 3, several limits, random, bursty and periodic
sinks, about 4 million cluster closes), never saw the condition, because
triangle setup starts a record at most every 4 cycles and the gather rarely
sends two one-group units back to back after a flip. Whether the block can
reach it is not known, so mutant 107 stays a survivor of the bench with
``make check-back`` (now in the function checks) as its test.
