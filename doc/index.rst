Eye-tracking engine
===================

``eye_tracker`` segments each eye-camera frame with a small INT8 network,
fits the pupil ellipse and sends one gaze packet per frame. It is one flat
ASAP7 block with twelve SRAM macros, running at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   specification
   units
   interface
   schedule
   floorplan
   design_review
   integration
   checks
