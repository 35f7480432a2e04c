..
   ==========================================================================
   r05_port_buffers.rst : first partial sign-off of the routed layout
   ==========================================================================

===============================================
Run r05: Port Buffers
===============================================

The routed layout was checked with
``signoff run --only slack,electrical,clocks,routing,placement,grid,macros``.
Slack, clocks, routing, placement, grid and macros passed. Electrical failed:

    fail port_buffers: 86 ports meet logic with no buffer or pad between:
    coef_data[0], coef_data[1], coef_data[2], coef_data[3], coef_data[4] and 81 more

No stage put buffers on the ports. The clock-tree stage now buffers every
port but the three clock ports, whose root buffers come with the trees (166
input and 119 output buffers). Electrical then passed 31 of 31.

==================  ==========  ==========
Figure (sign-off)   Before      After
==================  ==========  ==========
setup slack         +25.0 ps    +34.7 ps
hold slack          +10.7 ps    +12.8 ps
electrical          30 of 31    31 of 31
==================  ==========  ==========
