Mallorca-ESM sampler
====================

The ASE noise sampler of the optical QRNG, on IHP SG13G2 at 133 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
