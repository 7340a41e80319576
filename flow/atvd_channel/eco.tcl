# atvd_channel ECO edits: placeholder, filled when routed-layout ECOs begin.
