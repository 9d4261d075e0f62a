r50: the mutant proofs on three RTLs
====================================

Run r50 is ``formal/run`` in survivor and reaching mode on release 1.0.1's
RTL (``rtl/``), release 1.1's (``rtl/`` with ``eco/rtl.patch``) and the
speed grade 160 part's (``make speed160-sources``), each pass with
``FORMAL_RTL`` naming the folder, on the proofs of commit 6e9a83f. The
passes ran in scratch folders under the build cache, two at a time at most.

Before the changes, run r41 had left 3, 6, 22 and 31 undecided on release
1.1's RTL. The failing cases were read:

- 3: the detection pair left threshold_min unconnected, so each copy read
  its own free value, and a candidate started in one copy alone, where
  stage4_least was set in that copy only;
- 22: the merged check took stage4_least as a register that both copies
  always share, but it is loaded on every edge from stage3_data, which may
  differ, and threshold_min was unconnected in the processing path;
- 6 failed on u_registers.minimum and 31 on stage4_least, registers that
  their invariants did not name.

On the 160 RTL the first pass showed that fwp_add_select.v was not read (7
and 22 stopped in elaboration, and 31's arithmetic cut found no cell), that
the patches of 3, 4 and 22 did not apply, and that the old formal/run counted
an undecided reaching proof as a pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - 1.0.1 survivor
     - 1.0.1 reaching
     - 1.1 survivor
     - 1.1 reaching
     - 160 survivor
     - 160 reaching
   * - 3
     - PROVED
     - NOT PROVED
     - PROVED
     - NOT PROVED
     - NOT APPLICABLE
     - NOT APPLICABLE
   * - 4
     - PROVED
     - DIFFERS
     - PROVED
     - DIFFERS
     - NOT APPLICABLE
     - NOT APPLICABLE
   * - 6
     - PROVED
     - DIFFERS
     - PROVED
     - DIFFERS
     - PROVED
     - DIFFERS
   * - 7
     - UNDECIDED
     - DIFFERS
     - UNDECIDED
     - DIFFERS
     - UNDECIDED
     - DIFFERS
   * - 8
     - UNDECIDED
     - DIFFERS
     - UNDECIDED
     - DIFFERS
     - UNDECIDED
     - DIFFERS
   * - 13
     - PROVED
     - DIFFERS
     - PROVED
     - DIFFERS
     - PROVED
     - DIFFERS
   * - 22
     - UNDECIDED
     - DIFFERS
     - UNDECIDED
     - DIFFERS
     - UNDECIDED
     - DIFFERS
   * - 31
     - PROVED
     - DIFFERS
     - PROVED
     - DIFFERS
     - UNDECIDED
     - UNDECIDED

Pass times, survivor and reaching: 1,840 and 895 s on 1.0.1, 1,833 and
756 s on 1.1, 2,323 and 512 s on 160. Every survivor pass exits 1, since
7, 8 and 22 are undecided on every RTL, and the 160 reaching pass exits 1
on 3, 4 and 31.

7 and 22 are equivalent by induction only under the assumed spacing of
finished frames (none within 2,200 core cycles of a filter start), which
nothing proves. 8's comparison of the report sides timed out after 1,140 to
1,185 s. 31's patch applies to the 160 RTL, but its filter rules count no
bin in the added partial_valid stage and its flush depths are the old
ones; 31 is no survivor of the 160 part's draw, and its proof was not
extended. 3 and 4 name signals (high_term, trial) that the 160 RTL does not
have.

Not checked
-----------

No negative check was run to show that the new timeline rules of 7 and 22
fail with wrong stage offsets on the 160 RTL. The merged induction of 22
takes 13 to 17 minutes on the 160 RTL, so its limit was raised from 20 to
40 minutes a check.
