# Sign-off, bench and own checks of the 1.2 GHz grade
