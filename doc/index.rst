Ambanja-RF
==========

Ambanja-RF is the shader core's 64 KB storage pool, built as eight hardened banks under one top level in ASAP7 at 1.06 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   bank
   top
   models
   verification
   integration
   physical
   design_review
