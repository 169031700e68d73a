Header parser
=============

The header parser returns the protocol headers of every packet on one 800GbE
port, in eight identical parse stages at 1.475 GHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
