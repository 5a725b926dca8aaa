Sunbird-RIC
===========

Sunbird-RIC is a radar interference canceller for one receive channel of an automotive FMCW radar SoC, hardened
as a flat IHP SG13G2 block at 140 MHz. It removes the interference ridges that other radars leave in the
beat-signal spectrogram, one chirp at a time, and keeps the latency fixed at 256 sample periods.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   schedule
   engine
   tracker
   registers
   constraints
   floorplan
   area
   model
   verification
   design_review
