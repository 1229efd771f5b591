# The outline is one placement site wider.
s/^  SIZE 166\.644 BY 107\.46 ;$/  SIZE 166.698 BY 107.46 ;/
