# Rows from 1,500 um up are removed, so the same cells would fill a core of
# about two thirds the height
/^ROW [^ ]* [^ ]* [0-9]* \(1[5-9]\|2[0-9]\)[0-9]\{5\} /d
