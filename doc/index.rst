Hagenia-RXE
===========

Hagenia-RXE is an NVMe/TCP receive engine with inline T10 protection
insertion, on ASAP7 at 1.4 GHz. The specification gives the design, its
floorplan, clocks, power and budgets. The interface and the partition ports
give what is seen at the ports and in the registers, and the design review
lists the faults found in the plan and how they were fixed.

.. toctree::
   :maxdepth: 2

   specification
   interface
   partition_ports
   design_review
   integration
