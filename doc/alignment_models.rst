Alignment buffer models
=======================

The alignment buffer decides, for every link, which frame owns which of its 16 slots,
when a frame commits and what each release reads from the link's SRAM. We model-check
these rules with two Murphi models in ``murphi/`` before the RTL of ``link_unpacker``,
``align_buffer`` and ``crossing_timer`` is written. Both follow ``doc/interface.rst``,
sections "Timer and link_bc0", "Unpacking and window", "Release and output" and
"Requests that meet". The decisions below that show at the ports are stated there,
and the others bind the RTL.

``murphi/run.sh`` translates each model with rumur, compiles the verifier with
``gcc -std=c11 -O2 -mcx16`` (never ``-march=native``, which gcc 12.2 miscompiles) and
runs it on four threads with a limit of five minutes per model. It prints one result
line per model and exits non-zero on a failed property, a time-out or a missing tool.
Given model files as arguments it checks those instead. Its scratch files go to
``build/murphi/``.

The two models
--------------

``align_messages.m`` treats one link, its unpacker and its slot table as processes
that exchange messages. The link's words and the timer's phase 0 marks (a release with
the depth in effect, or a relock) share one stream in port order, so any number of
words can fall between two marks and a frame can stay open for any number of
crossings. The unpacker checks the window, asks the slot table for the slot (granted
or duplicate), sends one write per segment and a commit at the CRC word (committed or
late), and forwards each mark behind its own requests. Each slot is free, owned,
revoked (its frame has turned late) or full. A message that the receiving state does
not expect stops the check.

``align_pipeline.m`` is the same link cycle by cycle. It holds the timer with lock,
relock and depth writes, the unpacker's frame state, the slot table, the hold
register, the readout count register and the readout schedule. In each cycle it
chooses the link word (none, a data word, a word with a bad CRC, or a header of a
given age and segment count), whether ``link_bc0`` locks or relocks the timer,
whether a depth write takes effect, and whether a core reset arrives. Phase 0 does,
in this order, the sequence advance, the new depth, the relock flush, the release with
its copy into the readout count register, and the clear of every slot of age D or
more. The scheduled read follows, then the drain of the hold register, then the link
word and the write or hold of a completed segment.

Both models keep the slot table in age order (index a holds slot sequence - a) and
every crossing number as its age, and rotate the table at phase 0. The sequence and
crossing counters then drop out of the state, which shrinks it about twentyfold, while
the orbit wrap stays because crossing ages count modulo the orbit and slot ages modulo
the slot count. Idle fields are undefined. An SRAM entry becomes undefined as soon as
no commit can make it readable, so reading it is an error by itself.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 34 22 22 22

   * - Quantity
     - Design
     - Messages model
     - Pipeline model
   * - Links
     - 16
     - 1
     - 1, at station position 0 or 1
   * - Links per station (read period)
     - 4
     - not modelled
     - 2
   * - Slots, depth D
     - 16, 1 to 15
     - 4, 1 to 3
     - 4, 1 to 3
   * - Orbit
     - 3564 crossings
     - 5 crossings
     - 5 crossings
   * - Segments per frame
     - 0 to 8
     - 0 to 2
     - 0 to 2
   * - Words per segment
     - 4
     - 1 message
     - 2
   * - Phases per crossing, read phases
     - 35, 0 to 31
     - none, the release reads at once
     - 6, 0 to 3
   * - Releases suppressed after a change
     - 16
     - 4
     - 4
   * - Depth after core reset
     - 2
     - 2
     - 2
   * - Between port and slot table
     - input pipeline
     - 2 words, 1 request, 1 reply
     - nothing

The pipeline model keeps the two ratios that the hold register depends on. A segment
takes as many words as the read period, and the reads of one link are at least two
cycles apart.

Properties
----------

Every run checks the following:

* Ownership. A header claims only a clean slot, a slot commits at most once, and no
  write reaches a committed slot.
* Data. Every entry read below the released count was written by the frame that
  committed the released slot, and that frame's crossing is L - D. A duplicate error
  is only raised against a frame of the same crossing.
* Order. The entries of a release are read once each and in order. A committed frame
  is never cleared or flushed unread unless the release of that phase 0 is
  suppressed.
* Hold register. A held write drains in the next cycle, never in a read cycle, and
  never meets a second write.
* Deadlock. From every reachable state a frame for the current crossing can still
  commit (a rumur liveness property), and no state is without a successor.

.. list-table:: Results of make model (rumur 2025.02.02), four threads on one core
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``align_messages.m``
     - 4,042,377
     - 8,881,973
     - 79 s
   * - ``align_pipeline.m``
     - 91,590
     - 3,776,903
     - 58 s

Both pass. The state and rule counts do not depend on the machine, and the times
stay well under the five-minute limit even with the four threads on one core.
``runs/`` keeps no record of this run.

Each model was also seen to fail on a broken rule, run from a scratch copy. A CRC
word in the release cycle of its slot that still commits fails both models ("commit
outside the window"). A phase 0 that clears only the released slot fails the messages
model with a release of another crossing and the pipeline model with a duplicate
error against another crossing, after a depth decrease in both. A slot table that
never answers a duplicate claim deadlocks the messages model, and a late flag that
survives into the next frame fails the liveness property of the pipeline model.
``MODEL_TIME_LIMIT`` lowers the time limit, which is how the time-out path was
tried.

What the models leave out
-------------------------

* Other links. Links share only the timer and the release. Each has its own
  unpacker, slot table, SRAM, hold register and field of the readout count register,
  so one link stands for all. The pipeline model runs it at a position that reads in
  phase 0 and at one that reads last.
* Segment contents, the CRC computation and the station and count checks. For the
  buffer a station error is a drop at the CRC word like a CRC mismatch, and a count
  over 8 is a drop at the header like a window error, so one of each is modelled.
* The ``link_bc0`` filter and ``ERR_BC0``. A relock may happen in any cycle, which
  covers every sequence of ``link_bc0`` that the timer acts on.
* Lists, ghost cancel and outputs. Each release carries its ``prim_valid`` as a flag.
* The ``DEPTH`` register path and error counters. A depth write is an event at the
  phase 0 where it takes effect, and only if it changes the depth.
* In the messages model, phases, the hold register, the readout schedule and core
  reset, which the pipeline model covers.
* More than one core reset per run in the pipeline model. With a reset always at
  hand, the liveness property would hold trivially.

What was found and decided
--------------------------

#. The readout count register is loaded in phase 0 and visible from phase 1, but a
   link at station position 0 reads entry 0 in phase 0 itself. Compared with the
   register, that read used the previous crossing's count, so it read a stale entry
   or skipped a committed one. The entry index is therefore compared with the count
   in the cycle the SRAM data returns (phase p + 1), when the register holds the
   count copied in phase 0.
#. A relock can start phase 0 one cycle after a read of a position 0 link. A segment
   held over that read then met the phase 0 read on the single port, so "segments
   complete at most once every four cycles" does not suffice alone. The readout makes
   no read in the cycle of a lock or relock, whose released slot has just been
   flushed, and the held write drains there. With that rule one hold register is
   enough, and the model fails with one-word segments, which can complete in
   back-to-back cycles.
#. A relock in the middle of a readout cut a release that still had ``prim_valid``.
   A relock discards every release whose lists are still open.
#. With lateness taken from crossing numbers at the CRC word, a frame that stays open
   for an orbit looks fresh again and commits into a slot that now belongs to another
   crossing (3564 is 12 modulo 16). The RTL keeps a late flag per open frame, set in
   the phase 0 where the frame's slot reaches age D, at its release or after a depth
   decrease. It stays set, and a CRC word in that same cycle is late.
#. A frame that stays open across a relock keeps the old slot numbering. It committed
   into the slot of another crossing, and the next frame for that crossing got a
   duplicate error. A relock drops every frame in progress without a count, and the
   rest of its words are ignored.
#. When the slot table took the release beside the unpacker's requests instead of
   behind them, a request from before phase 0 landed after the release and named the
   wrong slot. The timer's phase, sequence, depth and ``link_bc0`` pass through as many
   pipeline stages as the link words, so the slot table sees requests and releases in
   port order.

The models also assume what the specification already states: link words are ignored
while the timer is unlocked, a header in the lock or relock cycle belongs to the new
crossing 0, a frame dropped at its header ends there, and a write of the depth in
effect changes nothing.

Counterexamples in the bench
----------------------------

Each counterexample, and each broken rule that the models were seen to fail on,
should be replayed by a bench run. None of them is run exactly as found (see "Cases
as found" below). The table names the bench runs that come nearest, all of which
passed in the whole sign-off run of ``runs/2026-12-20_signoff_pass.rst``. A blank
in the last column means that those runs cover the substance of the case.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Case
     - Bench run and what it does
     - Left out by those runs
   * - CRC word at the release (found 6, first broken rule)
     - ``depth`` puts CRC words one cycle before, in and after the release at depth
       5, and ``errors`` one in the release phase
     -
   * - Count at phase 0 (found 1)
     - ``random`` and ``depth`` change each link's segment count from crossing to
       crossing, including links at station position 0, and compare every
       primitive
     - The case as found, with entry 0 left over from 16 crossings earlier
   * - Held write in a relock cycle (found 2)
     - ``bc0`` relocks with frames in progress on every link whose segments complete
       in each of the four cycles before the relock
     -
   * - Relock during a readout (found 3)
     - ``bc0`` relocks in phase 25, during a readout
     - A relock between the list close and the pulse, and one before the close
   * - Frame open for an orbit (found 4)
     - ``errors`` and the model unit cases cover a frame that stays late when the
       depth is raised
     - The frame open for a whole orbit
   * - Frame open across a relock (found 5)
     - ``bc0`` drops the frames in progress at the relock without a count and checks
       the later crossings
     -
   * - Depth decrease and increase (second broken rule)
     - ``depth`` lowers the depth from 10 to 5 and raises it to 10 under traffic
     -
   * - Every segment held (hold register rule of found 2)
     - ``workload`` runs every link at full load with latencies of 7k mod 33 cycles,
       so the segments of some links complete in their read cycles
     -

Cases as found
~~~~~~~~~~~~~~

The counterexamples, written out at full size for a bench run, are below. The bench
does not run them as written, and the table above says which runs come nearest.
Crossings and phases are the timer's, D is the value in ``DEPTH``, and the link's
station position is its number modulo 4. Unless stated, D was written at least 16
releases earlier and the timer is locked. A relock is made by two ``link_bc0`` at
the same timer point one orbit apart, with no other ``link_bc0`` in between.

#. CRC word at the release (found 6, and the first broken rule). D = 4. Links 0, 1
   and 2 each send a frame for crossing 100 with one segment: header in phase 20 of
   crossing 103, segment words in phases 21 to 24, then ``link_valid`` low until the
   CRC word. The CRC word comes in phase 34 of crossing 103 on link 0, in phase 0 of
   crossing 104 on link 1 and in phase 1 of crossing 104 on link 2. Link 0's segment
   is in the primitives of crossing 100 and ``SEGMENTS[0]`` rises by 1. Links 1 and 2
   count one ``ERR_LATE`` each and contribute nothing.
#. Count at phase 0 (found 1). D = 4, link 0. Crossing 84 carries one segment of
   quality 15, crossing 99 eight segments, crossing 100 a frame with no segment and
   crossing 101 one segment. Crossing 100 has no segment of link 0 (the one from
   crossing 84 still sits in entry 0 of the same slot), and crossing 101 has its own.
#. Held write in a relock cycle (found 2). D = 4, link 0. ``link_bc0`` is high in
   phase 29 of crossing 500, and again exactly one orbit (124,740 cycles) later,
   which relocks. Before the second one link 0 sends a frame for crossing 500 with
   its header in phase 24 and one segment whose fourth word is in phase 28, a read
   cycle of link 0, and its CRC word in the cycle after the relock. The SRAM of
   link 0 never sees a read and a write in one cycle, the frame counts no error and
   adds nothing to ``SEGMENTS[0]``, ``ERR_BC0`` is 1, and ``prim_valid`` stays low
   for the 16 releases that start with the relock.
#. Relock during a readout (found 3). D = 4, link 0 sends eight segments in every
   crossing. ``link_bc0`` is high in phase 10 of crossing 700 in two successive
   orbits. Crossing 696, whose readout the relock cuts, gets no ``prim_valid``, and
   crossing 695, whose lists closed in phase 5, comes out as usual. A second run puts
   the two ``link_bc0`` in phase 3, before crossing 695's lists close, and neither
   crossing gets ``prim_valid``.
#. Frame open for an orbit (found 4). D = 13. Link 0 sends the header for crossing
   200 in phase 0 of crossing 200 and the first segment word in phase 1, then keeps
   ``link_valid`` low until crossing 200 of the next orbit, where the other three
   segment words come in phases 1 to 3 and the CRC word in phase 4. The frame counts
   one ``ERR_LATE``, and its segment is in no primitive, in particular not in those
   of crossing 188.
#. Frame open across a relock (found 5). D = 4, link 0 sends one frame with one
   segment per crossing. ``link_bc0`` is high in phase 0 of crossing 3563 in two
   successive orbits, one crossing early. In the second orbit the frame for crossing
   3562 has its header in phase 30 of crossing 3562, its segment words in phases 31
   to 34 and its CRC word in phase 1 after the relock. After the relock link 0 sends
   a frame for crossing 3563 and then one for every new crossing. The frame for 3562
   counts no error and adds nothing to ``SEGMENTS[0]``, the frame for 3563 commits
   without ``ERR_DUPLICATE``, and from the 17th release on every crossing carries
   its own segment.
#. Depth decrease and increase (the second broken rule). Link 0 sends one frame with
   one segment in every crossing, header in phase 2 and CRC word in phase 7. D = 10,
   then a write of 5 in crossing 300 and a write of 10 in crossing 400. There is no
   ``prim_valid`` for the releases in crossings 301 to 316 and 401 to 416. Every
   other release in crossing L carries exactly the segment of crossing L - D, and
   the run counts no ``ERR_DUPLICATE``. Crossings 291 to 295 are never output.
#. Every segment held (the hold register rule of found 2). D = 4. Link 0 sends eight
   segments per crossing with its header in phase 0, so that seven segments complete
   in its read cycles (phases 4 to 28). Link 3 does the same with its header in phase
   3 (completions in phases 7 to 31). All eight segments of both links reach the
   primitives of every crossing, and ``SEGMENTS[0]`` and ``SEGMENTS[3]`` rise by 8
   per crossing.
