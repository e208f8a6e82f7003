Banjul-ITIC
===========

Banjul-ITIC is the inter-track interference canceller of an HDD read channel,
a flat ASAP7 block at 1.0 GHz with nine 256x64 SRAMs. Its documents are listed
below. The specification and the interface are the contract from which the
model, the RTL and the testbench are written.

.. toctree::
   :maxdepth: 1

   spec
   interface
   verification
   plan
   integration
   design_review
