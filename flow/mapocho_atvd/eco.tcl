# mapocho_atvd ECO edits: placeholder, filled when routed-layout ECOs begin.
