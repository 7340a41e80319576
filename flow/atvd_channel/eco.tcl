# atvd_channel ECO edits on the routed database (none so far)
