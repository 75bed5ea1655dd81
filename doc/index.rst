Linnet-HTV
==========

Linnet-HTV is the hash-tree verification engine on the read path of the SSD controller. It hashes every 4 KB data block with salted SHA-256 and checks it against a tree of verified hash pages, and it is built flat in ASAP7 for 800 MHz at the slow corner.

.. toctree::
   :maxdepth: 2

   spec
   interface
   units
   integration
   design_review
   floorplan
   protocol_model
   verification
