Blackbuck-CMD
=============

Blackbuck-CMD is the chroma intra mode decision engine of an AVS3 encoder
core. For every coding unit that the luma search proposes, it costs the
eleven chroma candidates on both planes, keeps the best two, transforms and
reconstructs both, and sends the winner's levels, reconstruction and
decision east. The block is one flat level, ``blackbuck_cmd``, in ASAP7 on
a seven-layer stack, closed at 1,050 MHz at the SS corner.

The specification consists of the function, the interface, the
microarchitecture and the plan. The integration notes are written for the
chip team, and the design review keeps the cases found in the plan.

.. toctree::
   :maxdepth: 2

   function
   interface
   microarchitecture
   plan
   integration
   design_review
   verification
