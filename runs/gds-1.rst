gds-1: streaming the SRAMs by their DEF corners
===============================================

gds-1 streamed release-9's final DEF with flow/gds.py of 04a78d8 and with the script
before it (as at 7b848a8), in scratch folders.

.. list-table::
   :header-rows: 1

   * - Stream
     - SRAM LEF path
     - SRAMs moved
     - Result
   * - script before 04a78d8
     - relative, as the Makefile gives it
     - 5
     - the reference layout (release-9's GDS passed sign-off's lvs)
   * - 04a78d8
     - relative
     - 5
     - identical to the reference (KLayout LayoutDiff)
   * - 04a78d8
     - absolute
     - 0
     - identical to the reference (KLayout LayoutDiff)
   * - 04a78d8, DEF with u_bil.u_fb0.u_macro UNPLACED
     - absolute
     - 
     - status 1, ``gds: no location on the DEF line of u_bil.u_fb0.u_macro``

The same bad DEF under the script before 04a78d8 wrote no GDS and ended with status 0
and no message: KLayout's runner does so on sys.exit with a text (design review D31).
A first version of the change cleared the DEF instance names that the reader stores
as properties; its GDS was 16 MB smaller than the reference, and the change keeps them.
