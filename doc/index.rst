Campbell-C3D
============

Campbell-C3D is the causal 3-D convolution engine of the always-on vision NPU, built in ASAP7 at 1.0 GHz as eight
hardened tiles and a top level.

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
   integration
