route-4: hold repair at global routing
=======================================

The tree database of run route-3 went through global routing again with the scripts of commit 85e7554
(``make step`` on a copy of its flow folder, eight threads): after the slew and capacitance repair, the hook
after global routing runs ``repair_timing -hold`` on global-route parasitics with the kit's delay cells freed,
then legalisation and an incremental global route.

Global routing
--------------

The repair found 3,074 endpoints with hold misses (worst -54.9 ps) and inserted 1,037 hold buffers in about
25 minutes; legalisation moved cells by 1% of the wire length, and the incremental route ended normally. On
global-route parasitics the worst hold slack became +7.0 ps, and setup stayed at -34.0 ps. The whole global
routing step took 38 minutes.
