Change in metal of release 1.6, files
=====================================

Each folder holds one changed top's files from the build of runs
r16-release-2 (commit 702c95d, the change stage) and r16-release-3 (commit
47baae1, sign-off); the development build wrote byte-equal files. ``make eco-top`` and ``make g1200-eco-top``
write them again in ``build/eco/pdaf_top`` and ``build/g1200/eco/pdaf_top``.

=====================  ===============================  =========================================
File                   Generator                        Content
=====================  ===============================  =========================================
``difference.txt``     ``eco/derive_patch.py``          the registers whose next state differs
                                                        between the released and the reference
                                                        netlist, both cones of each gate by gate,
                                                        and the patch in the released netlist's
                                                        names
``patch.txt``          ``eco/derive_patch.py``          the patch resolved to the released
                                                        netlist's instances and pins, which the
                                                        stage maps onto the layout
``spare_used.txt``     ``eco/top_confidence.tcl``       the spare cells used and the pins that the
                                                        change connects, read by the spare cell
                                                        check
``patch_nets.txt``     ``eco/top_confidence.tcl``       the nets that the change touches
``stage.log``          ``eco/top_confidence.tcl``       the stage's summary lines: the start's
                                                        SHA-256, each try of seed and buffer, the
                                                        cells used with their distances, the
                                                        held wiring and the cell check
``5_final_paths.txt``  ``eco/top_confidence.tcl``       the changed paths' worst setup slack at SS
                                                        and hold slack at FF on the flow's
                                                        extraction, before and after
``paths_signoff.txt``  ``eco/path_slacks.py``           the same endpoints in sign-off's timing
                                                        of release 1.5's top and the changed top
``wires.txt``          ``eco/wire_diff.py``             the nets whose wiring changed and the wire
                                                        and vias added and removed on each layer
``signoff.txt``        sign-off's log, excerpt          every check's verdict line and the
                                                        figures of the changed top's run under
                                                        the release bars
=====================  ===============================  =========================================
