# warnings that reading a timing view may give without a fault
# STA-9716: an output bit with no timing group, which the view writes for the tied pixel container bits.
VIEW_READ_WARNINGS := STA-9716
