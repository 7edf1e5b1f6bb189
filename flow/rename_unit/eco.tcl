# Rename unit ECO edits

# The placed database needs no edits, so this stage changes nothing.
