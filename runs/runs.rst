Runs
====

Timing is at SS in mode ``func`` with OCV and uncertainty, hold at FF.
Figures before the clock tree use ideal clocks, and figures through a bank
are estimates from its typical-only view.

=============  ================  =======  =======  ========  ========  =====  =========  ==============================
Level          Stage reached     WNS ps   TNS ps   Hold ps   Overflow  DRC    Area um2   Record
=============  ================  =======  =======  ========  ========  =====  =========  ==============================
``pqd_slice``  placement         +92.5    0        +0.9                       2,949      ``pqd_slice_place.rst``
=============  ================  =======  =======  ========  ========  =====  =========  ==============================
