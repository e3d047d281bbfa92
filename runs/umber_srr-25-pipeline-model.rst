umber_srr 25: the pipeline model at the RTL's registers
=======================================================

The pipeline model (Protocol models, section Pipeline model) had one
register fewer than the RTL in two paths. The miss queue registers the four
banks' requests at P6 and matches them against its entries at the next edge,
so a miss meets the queue three edges after its bank read, where the model
compared and allocated two edges after it. The fill writer registers a
message from the pins and then registers the write to the banks, so a
message is written, and a fill frees its entry, two edges after the pipe
samples it, where the model wrote one edge after its fill input register.
The model's window between a bank read and its match against the queue was
one edge shorter than the RTL's, so its checks of ownership, data, order and
deadlock ran on a shorter pipe than the one that was built. This run adds
both registers to the model, runs ``make model`` and brings the document
Protocol models to the RTL's edges. No RTL, constraint, flow or layout
changed.

Changes to the model
--------------------

- A request register per bank at P6 holds the miss, its key and its victim
  way, and the queue matches it at edge t + 3 against its entries as they
  stood before the edge.
- A write register between the fill input register and the bank write holds
  the message with the victim way of its entry, read from the queue when it
  is loaded. The write, the freeing of a fill's entry and the raising of an
  invalidation's version floor happen one edge later than before. The
  ownership count and the check for a pending invalidation include it.
- A message in the fill input register during the sweep is an error when it
  moves to the write register, as it was when it was written.
- One cover is new: a miss meets its key's entry at the edge that frees it.
- A single bank read at an edge is placed in bank 0. The two banks differ
  only in the order in which the queue takes their misses of one edge, so
  this removes copies of states and changes no outcome.

Sizes
-----

At the old sizes the model ran far past the five-minute limit, before the
single read was placed in bank 0:

- Two banks, two entries and one update: stopped by the limit after about
  4.45 million states. Without the limit it explored about 4.9 million
  states in 331 s and was stopped after 611 s in rumur's final liveness
  pass.
- Two banks, one entry and two updates: 3.62 million states explored in
  213 s. The final liveness pass, which runs on one thread and re-expands
  every state that exploration left unproven, went from 2.77 to 1.47 million
  unproven states in 331 s, about 4,000 a second, and was stopped.

Placing the single read in bank 0 cut these sizes to about 2.8 and 2.1
million states, still over the limit. The runs were therefore cut to three
sizes. Two banks are kept where the queue has one entry and the top one
update, which still reaches a free entry and a full queue for the queue's
choice among the misses of one edge. The sizes with a second entry or a
second update read one bank an edge.

.. list-table:: Pipeline sizes, 4 threads
   :header-rows: 1

   * - Banks, entries, updates
     - One register fewer (commit 0f0a45b)
     - The RTL's registers
   * - 2, 2, 1
     - 475,815 states, 131 s (run ``pipeline``)
     - 2,827,159 states, 635 s, no error, over the limit
   * - 2, 1, 2
     - 396,929 states, 84 s (run ``pipeline_one_entry``)
     - 2,060,599 states, 392 s, no error, over the limit
   * - 2, 1, 1
     - not run
     - 360,364 states, 59 s (run ``pipeline``)
   * - 1, 2, 1
     - not run
     - 230,021 states, 17 s (run ``pipeline_two_entries``)
   * - 1, 1, 2
     - not run
     - 162,629 states, 10 s (run ``pipeline_two_updates``)

The whole ``make model`` took 2 minutes 43 seconds, from 08:44:15 to
08:46:58, with the two runs over the limit beside it. The message model is
unchanged (1,725,246 states, 35 s).

Outcomes
--------

Every design run ended with ``No error found``: no check failed and every
cover was reached, at all three sizes, as before. The four injected faults of
the pipeline model were each caught by the check written for it. The moving
request fault needs two entries and runs at that size with two banks.

The timing of the traces moved by the two registers. With one thread each
fault run printed a shortest trace, and copies of the model in which a cover
is an error printed the traces of the section on behaviour that needs a
test. In them
a fill sampled at edge 7 is written at edge 9, where the old model wrote it
at edge 7 after sampling it at edge 6. The redundant-miss window grew by one
edge: reads one and two edges before the write edge now queue the key
again, where the document said that a read two edges before the write is
dropped as a duplicate. At the partition's pins, with the fill sampled at
edge f, quads sampled at f - 4 and f - 3 queue the key again, one at f - 5
or earlier is merged, and one at f - 2 hits through the forward. The model
raises no error on it, and the document's bench test for one quad a cycle
still expects exactly one more miss request, because the request of the
second read meets the new entry. The bench was not run for this record.

Not checked
-----------

- Two bank reads at one edge together with a second entry or a second update
  within the limit (those sizes ran over it, above).
- The stages and abstractions that Protocol models lists under the pipeline
  model, as before.
