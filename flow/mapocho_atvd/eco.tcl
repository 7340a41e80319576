# mapocho_atvd ECO edits on the routed database (none so far)
