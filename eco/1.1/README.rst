Release 1.1's functional ECO
============================

Release 1.1 added the pipe stall counters to release 1.0 as an ECO on release 1.0's final database. Its RTL
and testbench are now those of release 2.0 (``rtl/``, ``tb/``), so these files are no longer built; they stay
here, outside the build and CI, as the ECO's record. They run at commit 914b969 (``make eco1_final`` and
``make build/signoff/eco1.pass`` there), where they stand at these paths:

============================  ==================================================================
File here                     Path at 914b969
============================  ==================================================================
``rtl.patch``, ``tb.patch``   ``eco/rtl.patch``, ``eco/tb.patch``: the change to release 1.0
``isu_eco1.json``             ``eco/isu_eco1.json``: design of the patched copies
``isu_eco1.toml``             ``signoff/isu_eco1.toml``: sign-off with the ``[frozen]`` table
``eco1_patch.py``             ``scripts/eco1_patch.py``: new cells and nets from the two netlists
``eco1.tcl``                  ``flow/eco1.tcl``: the ECO stage on the routed database
``eco1_hold.tcl``             ``flow/eco1_hold.tcl``: hold repair of the ECO
``eco1_clock.tcl``            ``scripts/eco1_clock.tcl``: clock report of the ECO's registers
============================  ==================================================================

The run that made release 1.1 is recorded in ``runs/eco1.rst``.
