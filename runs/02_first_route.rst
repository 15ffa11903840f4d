First routed layout and port buffers
====================================

The first run to GDS on the 53% outline built the clock tree with the register files' clock pins
off it, repaired timing at both corners and routed with no violation. Two problems decided the
flow.

Repair after the clock tree first ran in the same session that had read the constraints before the
tree. Reading them again there left the old input delays without reference pins beside the new
ones, and hold repair at the fast corner chased 13,290 false endpoints::

    fast hold: worst slack -214.7 ps before repair, 5,846 buffers inserted

The repair now runs in a session of its own that reads the constraints once, with
``::clock_tree_built`` set, so every port budget counts from the mean clock arrival.

Sign-off's electrical group then failed on ``port_buffers`` for eight ports that had no buffer
of their own. Every signal port now gets one (``buffer_ports``) and repair keeps it.

=========================  ==================  ==================
Figure                     Run 2               Run 3
=========================  ==================  ==================
Setup, flow / sign-off     +97.0 / +108.4 ps   +92.3 / +115.7 ps
Hold FF, flow / sign-off   +17.1 / +15.9 ps    +16.8 / +16.3 ps
electrical                 FAIL port_buffers   PASS 13 of 13
Cells                      36,336              37,590
=========================  ==================  ==================
