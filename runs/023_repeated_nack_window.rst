Repeated NACK window
====================

The specification's Replay section had timed a repeated NACK of the frame
at which a replay started against the edge after which the replay's SDF
stands at ``ltx``. That window was read from pin probes with ``ltx_ready``
high. It is false when ``ltx_ready`` holds a word at ``ltx`` ahead of the
replay's SDF, because the transmit engine clears its mark that the replay
is not yet sent (``replay_unsent``) when the replay's first word enters the
five-entry output queue, not when it reaches ``ltx``, and it judges a NACK
two edges after ``lrx`` samples it. A stall therefore delays the SDF at
``ltx`` but not the window, which stays fixed to the NACK that started the
replay. The retry bound of 8 holds in every case, and a second replay
costs link time only.

Probe
-----

A directed run on a copy of the bench, which is not kept, drove these
rounds at the pins, 592 in all:

- three 2-beat writes sent and unacknowledged, then a NACK of the oldest
  frame and the same NACK again 1 to 8 edges later
- the link idle, or a 27-beat write frame in progress at ``ltx``
- ``ltx_ready`` high, or held low for 1, 3, 8 or 16 cycles from six edges
  before to five edges after the first NACK

The RTL and reference model were those of ``d89de4f``. A short script
read the first NACK's edge, the stall and every SDF of the NACK's frame
at ``ltx`` from the run's log. Some rows of its output, where each entry
gives the second NACK's distance and the edges after the first NACK after
which an SDF of that frame stood at ``ltx``::

   mode 0 len  0 start -6: d1:7 d2:6 d3:6 d4:6 d5:6/11 d6:6/12 d7:6/13 d8:6/14
   mode 0 len 16 start -1: d1:16 d2:16 d3:16 d4:16 d5:6/17 d6:6/18 d7:6/19 d8:6/20
   mode 1 len  8 start -6: d1:11 d2:11 d3:11 d4:11 d5:11/12 d6:11/12 d7:11/13 d8:11/14
   mode 1 len 16 start -6: d1:19 d2:19 d3:19 d4:19 d5:19/20 d6:19/20 d7:19/20 d8:19/20
   rounds 592 disagree with the new window 0

.. list-table::
   :header-rows: 1

   * - Second NACK after the first
     - Seen at ``ltx`` in every round
   * - 1 edge
     - one replay, one edge late when ``ltx_ready`` is high
   * - 2 to 4 edges
     - one replay
   * - 5 to 8 edges
     - a restart, with a second SDF of the frame

With a frame in progress and an 8-cycle stall from six edges before the
first NACK, the replay's SDF stood at ``ltx`` after edge 11. The former
window asked for one edge of delay from a NACK at edge 6 and no second
replay from NACKs at edges 7 to 9. The block restarted the replay for the
NACKs at edges 6, 7 and 8, the ones that the probe drove.

Fix
---

The Replay section now gives the window that the design has: one to four
edges after the NACK that started the replay, whatever ``ltx_ready`` does,
the first of them adding one edge to the retry latency. For a replay that a
timeout started, the window stays timed against the SDF at ``ltx`` when no
word stands ahead of it, as pin probes before release 1.1 showed with
``ltx_ready`` high, and the outcome is free while a word is held ahead.
Nothing in the RTL, the bench or the layout changed.

Not checked
-----------

Timeout replays were not probed with stalls, so the specification leaves
that case free rather than stating it. The bench's far-end model failed
1,911 checks in the probe run (1,482 undecided timeout counts, 419 replays
not at ``ltx`` when its model expected them, 10 words pushed where its
model starts a replay). That model holds the output queue as one register
that stalls the whole pipeline, and it refuses to decide a timeout count
after a stall. Those failures were not traced one by one, and the probe
judged the pins alone. The bench still holds repeated NACKs to the bound of
8, not to this window.
