Porgy-VFE
=========

Porgy-VFE is the dynamic voxel feature encoder for lidar points: tiles of up
to 2,048 points in, one 32-channel INT16 feature vector per voxel out, in ASAP7
at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   floorplan
   top
   bank
   encoder
   host
   verification
   verification_data
   design_review
   checks
   checks_sim
   integration
   results
   eco
   releases
