RTL freeze
==========

The RTL of both levels is frozen at commit 197f431. From there on, every
change to ``rtl/`` names in its commit message the report line, review finding
or failing test that requires it. The changed revision of the plan's ECO will
stand as a patch in ``eco/`` and leave these files as they are.

The last two RTL changes before the freeze came from the review of the plan
and from the bench:

- b163b91 adds the issue report (``issue_done_valid``, ``issue_done_warp``) at
  the slice and the top, and ends the top's ready hold on it (review rows
  DR-15 to DR-17).
- 197f431 counts open issues per warp in the top's hold, after the bench's
  ``test=errors`` showed ``warp_ready[57]`` at 1 in cycle 502, between two
  issues of one warp and the second report.

State at the freeze, from ``signoff run --only design,bench,coverage,mutants``
on 197f431 (4 jobs):

.. list-table::
   :header-rows: 1

   * - figure
     - ``sb_slice``
     - ``gyrfalcon_sb``
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - lines covered
     - 100% (388 of 388)
     - 100% (586 of 586)
   * - branches covered
     - 100% (92 of 92)
     - 100% (161 of 161)
   * - mutants caught, all modules
     - 29 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 18 of 20
   * - lookups and returns per kcycle (``test=workload``)
     - 8,000 and 3,951
     - 8,000 and 3,951

Seven coverage points in ``sb_allocator`` are excluded, with the reason in the
sign-off configurations: the allocation stage holds only for a long head with
no free token, and ``alloc_ready`` keeps five tokens free, so in this revision
the skid queue never fills and the allocation write register is never held.
The same code is what the ECO revision will use. Coverage is part of CI from
this commit on.

The surviving mutants are the allocation hold stuck at one (only a hold can
show it), the ``record_valid`` term of a follows record whose warp later
empties, and, at the top, the 32-bit counter's full flag, which needs 2^32
events.
