Late change
===========

The late change of *Danburite-SF snoop filter* (section Late change) goes
into the slice as an ECO on the signed-off database, while the frozen RTL
and scripts stay as they are, so that ``make`` still rebuilds the closed
design. This folder holds what the ECO design changes in the sources, as one
patch against the frozen tree.

The patch is made with ``git diff --full-index`` against the frozen tree, and
covers the RTL, benches, generated cases, case generators and reference
models of the ECO design. The make targets that use it, and the ECO's layout
stages, are in ``tools/eco.mk``. The ECO design's description is
``designs/filter_slice_eco.json``, which names the patched copy's RTL, bench
and cases and adds the bench run ``+test=late_change``, and its sign-off
configuration is ``signoff/filter_slice_eco.toml``, with the frozen limits, a
``[frozen]`` table and the 2% goal on added and removed instances.

``make eco-source`` copies ``rtl/``, ``tb/``, ``tests/``, ``model/`` and the
files that the sign-off configurations name into ``build/eco/src``, makes the
copy a repository of its own and applies the patch there with
``git apply --3way``. Once the frozen sources have moved on, the three-way
merge finds the patch's original blobs in this repository's objects.
``make eco-cases`` regenerates the ECO design's cases in the copy and fails
if they differ from those in the patch. ``make eco-function`` runs the
sign-off command's design, bench, coverage and mutant checks of the slice
from the project's root, and the design and bench checks of the top in the
copy, with their reports in ``build/signoff/slice_eco_fn`` and
``build/signoff/top_eco_fn``.

The patch changes these sources:

========================================  ==============================================
file                                      change
========================================  ==============================================
``rtl/sf_pkg.sv``                         state 11 is named ``STATE_EVICTING``
``rtl/slice/slice_pending_table.sv``      waits on FILL and own EVICT entries only, an
                                          evicting flag per core from stage A and its
                                          correction in stage B, no older waiter in a
                                          slot whose core has an EVICT entry on the line
                                          unless the update register holds that core's
                                          EVICT_DONE
``rtl/slice/slice_result_assembly.sv``    stage C's evicting flags, and state 11 in way 0
                                          for an evicting core whose compare misses
``rtl/slice/filter_slice.sv``             wiring of the evicting flags
``tb/slice_tb.sv``,                       the bench's own checker follows the ECO
``tb/slice_case_player.svh``              design's rule (state 11 in way 0, the
                                          older-waiter exemption at the lookup's
                                          stage A), the run late_change, and
                                          ``+cases=DIR``, by which the ECO design's
                                          sign-off reads the copy's cases from the
                                          project's root
``tb/top_tb.sv``                          the top bench accepts state 11 in way 0 for
                                          a core with a dirty EVICT of the line, and
                                          reads its filter cases from ``+cases=DIR``
``model/reference/*.py``                  ``late_change`` switch of the slice and top
                                          reference models
``tests/gen_slice_cases.py``,             ``--late-change``, which the ECO design's
``tests/cases/top/make_filter_cases``     cases are generated with, and the new cases
``tests/cases/``                          every slice case and the top's filter case,
                                          generated again
========================================  ==============================================
