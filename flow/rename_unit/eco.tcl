# Rename unit ECO edits

set eco_edits {}
