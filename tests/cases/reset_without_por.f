# ------------------------------------------------------------------------
# reset_without_por.f : reset run with por_n never asserted
# ------------------------------------------------------------------------
+por_edges=0
