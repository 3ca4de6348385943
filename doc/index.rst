Multi-get response coalescer
============================

The coalescer splits batched GET requests into per-key lookups, gathers the
values that return out of order into banked reassembly memory, and releases
one ordered response per batch. These documents specify the block and its
hand-off to chip integration.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   mbist
   design_review
   deliverables
   protocol_models
