Banjul-ITIC
===========

Banjul-ITIC is the inter-track interference canceller of an HDD read channel,
a flat ASAP7 block at 1.0 GHz with nine 256x64 SRAMs and an adaptive 14-tap
FIR on each neighbour side. The specification and the interface are the
contract from which the model, the RTL and the testbench are written. The plan
derives the structure, floorplan and budgets and gives the measured figures
next to them, the design review tracks each fault and open weakness with the
run that covers it, and the integration notes give what you need to place the
block in the SoC. The records of the synthesis and layout runs are in
``runs/``, and the README gives the current sign-off state.

.. toctree::
   :maxdepth: 1

   spec
   interface
   verification
   plan
   integration
   design_review
