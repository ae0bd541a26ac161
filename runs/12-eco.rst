Run 12: first timing ECO on the routed database
===============================================

``make eco`` (``flow/eco.tcl`` of commit d997f70) read the routed
database of run 11, extracted it, and repaired on those parasitics with
``scan_en`` and ``scan_mode`` released from case analysis:

.. code-block:: text

    [INFO RSZ-0034] Found 10 slew violations.
    [INFO RSZ-0038] Inserted 16 buffers in 10 nets.
    [INFO RSZ-0051] Resized 34 instances: 0 up, 0 up match, 0 down, 34 VT
    [INFO RSZ-0046] Found 202 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 208 hold buffers.
    eco: 435 nets changed and lost their wires

The cells that kept their master were locked while the new ones were
legalized. Incremental global route closed, and detailed routing then ran
its pin access in 6 minutes and its first pass with 3,787,576 violations,
after which it stopped::

    Error: checkConnectivity break, net reg_write
    make: *** [flow/backend.mk:62: build/flow/7_eco.odb] Segmentation fault

It took 29 minutes and 48.9 GB at its peak, 8 GB of it in swap. No database
was written, so run 11 remains the routed design.

A first pass with millions of violations means that the router did not take
the kept wires as they stood, and the connectivity error names a net whose
pins did not change. The cause has not been analysed. The next attempt should
follow the recipe that keeps the rest of the routing intact: destroy the
wires of every touched net, route only those, and check that the untouched
nets keep their wires, on a copy that is small enough to debug first.
