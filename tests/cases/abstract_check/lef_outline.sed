s/^  SIZE [0-9.]* BY/  SIZE 200 BY/
