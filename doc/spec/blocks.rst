Test blocks
-----------

The vector unit is described in this chapter once its RTL is written.
