umber_srr 08: V6 spacing in the top's grid
==========================================

Run 07 failed ``drc`` on one rule:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 741 s
           fail rule/V6.S.1-2-3: 28661 of 'Min. spacing between V6 : 45nm' at (25.43, 194.67) in umber_srr ...

Cause
-----

The top's core grid joins its M2 rails to the vertical M7 straps with one
stacked connection. Without a cut pitch, the via array at the top of each
stack (V6, between M6 and M7) places its cuts closer than the deck's 45 nm.
The landings of M7 on the pipes and on the store banks already had a cut
pitch of 0.078 um and no marker.

Fix
---

The M2-to-M7 connection takes the same cut pitch of 0.078 um (commit
1bdb3a5). The first trial of this fix in run 07 broke the clock-cell rule,
which run 09 mended by construction before the fix was kept.

.. table:: V6 markers

   ===============================  ===========  =====================================
   Run                              V6 markers   drc verdict
   ===============================  ===========  =====================================
   umber_srr-07                     28,661       FAIL on rule V6.S.1-2-3
   whole run after the fix          0            only the stale pending row failed
   ===============================  ===========  =====================================

The whole run after the fix read:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 884 s
           fail pending/rule/V6.S.1-2-3: nothing fails under the pending row
             umber_srr:drc:rule/V6.S.1-2-3: remove the row
           note: 225738 markers lie in 17 rules that stock blocks break too, and are not judged

The row is gone from ``signoff/pending``. As with every ASAP7 run here, the
deck ran on a sample of the die's windows (172 of 858), and the markers of
the rules that stock blocks also break are not judged. The closing run
repeats the check.
